# Flat timing of cri_top with its four partitions in sta

FLAT := build/flat
FLAT_PART_NETLIST ?= build/cri_part/9_final.v
FLAT_PART_SPEF ?= build/cri_part/9_final.spef
FLAT_TOP_NETLIST ?= build/cri_top/9_final.v
FLAT_TOP_SPEF ?= build/cri_top/9_final.spef
FLAT_CLOCKS ?= propagated
FLAT_SOURCE ?= the routed netlists and extracted SPEF of both levels
FLAT_ARGS = --part-netlist $(FLAT_PART_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
	--part-spef "$(FLAT_PART_SPEF)" --top-spef "$(FLAT_TOP_SPEF)" --clocks $(FLAT_CLOCKS) --source "$(FLAT_SOURCE)"

# Four sessions, slow and fast in each mode, one after the other. The budget
# table (make cri_part-budget) reads their slacks from build/flat/slacks.json.
.PHONY: flat-timing
flat-timing:
	python3 scripts/flat_timing.py --out $(FLAT) $(FLAT_ARGS)

# Flat timing measures; this judges its result: setup and hold met at SS and
# FF in both modes, across every partition's edge and inside each.
.PHONY: check-flat test-check-flat
check-flat:
	python3 scripts/check_flat.py $(FLAT)/slacks.json

test-check-flat:
	bash tests/flat/test_check_flat.sh

# Before the routed netlists exist: both levels' placed netlists, with wires
# estimated from placement and ideal clocks, in build/flat/dev.
FLAT_DEV := $(FLAT)/dev
FLAT_DEV_STAGE ?= 5_place

.PHONY: flat-dev-inputs flat-timing-dev
flat-dev-inputs:
	python3 scripts/flat_timing.py --dev-inputs $(FLAT_DEV_STAGE) --out $(FLAT_DEV)

flat-timing-dev:
	python3 scripts/flat_timing.py --out $(FLAT_DEV) --clocks ideal \
	  --source "the netlists of both levels' $(FLAT_DEV_STAGE) databases, with wires estimated from placement and ideal clocks, a development run before routing" \
	  --part-netlist $(FLAT_DEV)/cri_part.v --top-netlist $(FLAT_DEV)/cri_top.v \
	  --part-spef $(FLAT_DEV)/cri_part.spef --top-spef $(FLAT_DEV)/cri_top.spef

# Each bad input must stop the run with its own message: a missing SPEF, a
# partition netlist that doesn't define cri_part, a partition SPEF with nets
# cut out, and one that names a net the netlist doesn't have. They run on the
# development inputs, one slow functional session each.
FLAT_TEST := $(FLAT)/test
FLAT_TEST_RUN = python3 scripts/flat_timing.py --out $(FLAT_TEST) --clocks ideal --corners slow --modes func \
	--part-netlist $(FLAT_DEV)/cri_part.v --top-netlist $(FLAT_DEV)/cri_top.v \
	--top-spef $(FLAT_DEV)/cri_top.spef

.PHONY: test-flat-timing
test-flat-timing:
	@mkdir -p $(FLAT_TEST)
	@for file in cri_part.v cri_top.v cri_part.spef cri_top.spef; do \
	  test -f $(FLAT_DEV)/$$file || { echo "test-flat-timing: run make flat-dev-inputs first"; exit 1; }; done
	@echo "test-flat-timing: missing SPEF"
	@! $(FLAT_TEST_RUN) --part-spef $(FLAT_TEST)/absent.spef > $(FLAT_TEST)/missing.out 2>&1
	@grep -q "FLAT ERROR: missing input $(FLAT_TEST)/absent.spef" $(FLAT_TEST)/missing.out
	@echo "test-flat-timing: no cri_part module"
	@sed '/^module cri_part/,/^endmodule/d' $(FLAT_DEV)/cri_part.v > $(FLAT_TEST)/no_part.v
	@! $(FLAT_TEST_RUN) --part-spef $(FLAT_DEV)/cri_part.spef \
	  --part-netlist $(FLAT_TEST)/no_part.v > $(FLAT_TEST)/link.out 2>&1
	@grep -q "FLAT ERROR: .*cri_part" $(FLAT_TEST)/link.out
	@echo "test-flat-timing: partition SPEF with ten nets cut out"
	@awk '/^\*D_NET/ { net++ } /^\*D_NET/ && net > 100 && net <= 110 { skip = 1 } \
	  !skip { print } /^\*END/ { skip = 0 }' $(FLAT_DEV)/cri_part.spef > $(FLAT_TEST)/cut.spef
	@! $(FLAT_TEST_RUN) --part-spef $(FLAT_TEST)/cut.spef > $(FLAT_TEST)/cut.out 2>&1
	@grep -q "FLAT ERROR: 40 loaded and 0 partly annotated drivers lack parasitics" $(FLAT_TEST)/cut.out
	@echo "test-flat-timing: partition SPEF naming an unknown net"
	@awk '/^\*D_NET/ && ++net == 100 { $$2 = "no_such_net" } { print }' \
	  $(FLAT_DEV)/cri_part.spef > $(FLAT_TEST)/renamed.spef
	@! $(FLAT_TEST_RUN) --part-spef $(FLAT_TEST)/renamed.spef > $(FLAT_TEST)/renamed.out 2>&1
	@grep -q "FLAT ERROR: read_spef reported 4 problems" $(FLAT_TEST)/renamed.out
	@echo "test-flat-timing: every bad input failed as it should"

# The top timed on the routed partition's views, as its sign-off sees it,
# with the same port groups, and each group's slack set against the flat run's.
ABSTRACT := build/abstract
.PHONY: abstract-timing
abstract-timing:
	python3 scripts/flat_timing.py --out $(ABSTRACT) --abstract build/cri_part/views \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --source "the routed top's netlist and SPEF, the partition as its routed timing views"
	python3 scripts/compare_abstract.py $(FLAT)/slacks.json $(ABSTRACT)/slacks.json > $(ABSTRACT)/compare.txt
	cat $(ABSTRACT)/compare.txt

# The comparison refuses a flat run given as the views' run, and the reverse.
.PHONY: test-abstract-timing
test-abstract-timing:
	@! python3 scripts/compare_abstract.py $(FLAT)/slacks.json $(FLAT)/slacks.json > $(ABSTRACT)/swap.out 2>&1
	@grep -q "is not a run on the partition's views" $(ABSTRACT)/swap.out
	@! python3 scripts/compare_abstract.py $(ABSTRACT)/slacks.json $(ABSTRACT)/slacks.json > $(ABSTRACT)/swap2.out 2>&1
	@grep -q "is not a flat run" $(ABSTRACT)/swap2.out
	@echo "test-abstract-timing: both swapped inputs failed as they should"
