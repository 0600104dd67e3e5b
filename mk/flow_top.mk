# top-level flow targets

# cri_top flow, stage by stage
# The stages keep hash files as the partition's do. The partition enters as
# the abstract of its globally routed block from synthesis to placement, so
# that the top is placed beside the partition's detailed route; the two
# abstracts have the same LEF. From the clock tree on, the top is built on
# the routed block's views. The globally routed block's clock reaches its
# registers later once routed (the view's max_clock_tree_path, 189.3 ps at FF
# early and 225.2 ps routed, on the partition of f9ece39), and its input hold
# arcs grow with it (credit_limit: by 14.6 to 33.2 ps at FF), which is hold
# that a top balanced and repaired on the early views loses at those inputs
# (runs/top_hold_cells.rst).
TOP := build/cri_top
TOP_ENV := BLOCK=cri_top BUILD=$(TOP)
TOP_RTL := $(shell echo 'source flow/cri_top/setup.tcl; puts [join $$rtl_files]' | tclsh)
TOP_COMMON := flow/lib/platform.tcl flow/lib/openroad.tcl flow/cri_top/setup.tcl
TOP_SDC := constraints/cri_top.func.sdc flow/cri_top/func_flow.sdc
TOP_VIEWS := $(PART)/views_early/cri_part.lef $(PART)/views_early/cri_part_slow.lib \
	$(PART)/views_early/cri_part_fast.lib

TOP_ROUTED_VIEWS := $(PART)/views/cri_part.lef $(PART)/views/cri_part_slow.lib $(PART)/views/cri_part_fast.lib

TOP_INPUTS_1_synth := $(TOP_RTL) $(TOP_VIEWS) flow/lib/platform.tcl flow/cri_top/setup.tcl \
	flow/lib/synth.tcl
TOP_INPUTS_2_floorplan := $(TOP)/1_synth.hash $(TOP_COMMON) $(TOP_VIEWS) flow/lib/floorplan.tcl \
	flow/lib/scan_swap.tcl flow/cri_top/floorplan.tcl
TOP_INPUTS_3_pdn := $(TOP)/2_floorplan.hash $(TOP_COMMON) flow/lib/pdn.tcl flow/cri_top/pdn.tcl
TOP_INPUTS_4_gplace := $(TOP)/3_pdn.hash $(TOP_COMMON) $(TOP_SDC) flow/lib/gplace.tcl \
	flow/lib/scan_stitch.tcl
TOP_INPUTS_5_place := $(TOP)/4_gplace.hash $(TOP_COMMON) $(TOP_SDC) flow/lib/place.tcl
TOP_INPUTS_6_cts := $(TOP)/5_place.hash $(TOP_COMMON) $(TOP_SDC) flow/lib/cts.tcl flow/cri_top/clock.tcl \
	flow/cri_top/hold_cells.tcl $(TOP_ROUTED_VIEWS)
TOP_INPUTS_7_groute := $(TOP)/6_cts.hash $(TOP_COMMON) $(TOP_SDC) flow/lib/groute.tcl flow/cri_top/groute.tcl \
	flow/cri_top/hold.tcl flow/cri_top/hold_cells.tcl $(TOP_ROUTED_VIEWS)
# Routing does not time. The top routes without an ECO round
# (flow/cri_top/droute.tcl).
TOP_INPUTS_8_droute := $(TOP)/7_groute.hash $(TOP_COMMON) flow/cri_top/droute.tcl flow/lib/route.tcl
# Setup, then hold, mended by threshold voltage on the extracted route, timed
# on the routed partition's views (flow/lib/vt_setup.tcl, flow/lib/vt_swap.tcl).
TOP_INPUTS_8_setup := $(TOP)/8_droute.hash $(TOP_COMMON) $(TOP_SDC) flow/lib/extract.tcl flow/lib/vt_setup.tcl \
	$(TOP_ROUTED_VIEWS)
TOP_INPUTS_8_hold := $(TOP)/8_setup.hash $(TOP_COMMON) $(TOP_SDC) flow/lib/extract.tcl flow/lib/vt_swap.tcl
TOP_FINAL_FROM := 8_hold
TOP_INPUTS_9_final := $(TOP)/8_hold.hash $(TOP_COMMON) $(TOP_SDC) flow/lib/final.tcl scripts/gds.sh \
	$(PART)/9_final.gds $(TOP_ROUTED_VIEWS)

$(TOP)/1_synth.hash: $(PART)/views_early/cri_part.lef
$(TOP)/2_floorplan.hash: $(TOP)/1_synth.hash
$(TOP)/3_pdn.hash: $(TOP)/2_floorplan.hash
$(TOP)/4_gplace.hash: $(TOP)/3_pdn.hash
$(TOP)/5_place.hash: $(TOP)/4_gplace.hash
$(TOP)/6_cts.hash: $(TOP)/5_place.hash
$(TOP)/7_groute.hash: $(TOP)/6_cts.hash
$(TOP)/8_droute.hash: $(TOP)/7_groute.hash
$(TOP)/8_setup.hash: $(TOP)/8_droute.hash
$(TOP)/8_hold.hash: $(TOP)/8_setup.hash
$(TOP)/9_final.hash: $(TOP)/8_hold.hash

$(TOP)/%.hash: FORCE
	@mkdir -p $(@D)
	@tmp=$@.$$$$.new; sha256sum $(TOP_INPUTS_$*) > $$tmp; \
	if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi

# A stage's log is printed in part when it fails.
define top_stage
	@start=$$(date +%s); \
	$(TOP_ENV) $(2) > $(TOP)/$(1).log 2>&1 || { tail -30 $(TOP)/$(1).log; exit 1; }; \
	echo "cri_top: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	$(call top_stage,1_synth,yosys -c flow/lib/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash $(TOP)/1_synth.v
	$(call top_stage,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.hash $(TOP)/2_floorplan.odb
	$(call top_stage,3_pdn,$(OPENROAD) flow/lib/pdn.tcl)

$(TOP)/4_gplace.odb: $(TOP)/4_gplace.hash $(TOP)/3_pdn.odb
	$(call top_stage,4_gplace,$(OPENROAD) flow/lib/gplace.tcl)

$(TOP)/5_place.odb: $(TOP)/5_place.hash $(TOP)/4_gplace.odb
	$(call top_stage,5_place,$(OPENROAD) flow/lib/place.tcl)

$(TOP)/6_cts.odb: $(TOP)/6_cts.hash $(TOP)/5_place.odb $(PART)/views/cri_part.lef
	$(call top_stage,6_cts,BLOCK_VIEWS=$(PART)/views $(OPENROAD) flow/lib/cts.tcl)

$(TOP)/7_groute.odb: $(TOP)/7_groute.hash $(TOP)/6_cts.odb $(PART)/views/cri_part.lef
	$(call top_stage,7_groute,BLOCK_VIEWS=$(PART)/views $(OPENROAD) flow/cri_top/groute.tcl)

$(TOP)/8_droute.odb: $(TOP)/8_droute.hash $(TOP)/7_groute.odb
	$(call top_stage,8_droute,$(OPENROAD) flow/cri_top/droute.tcl)

$(TOP)/8_setup.odb: $(TOP)/8_setup.hash $(TOP)/8_droute.odb $(PART)/views/cri_part.lef
	$(call top_stage,8_extract,STAGE=8_droute $(OPENROAD) flow/lib/extract.tcl)
	$(call top_stage,8_setup,FROM=8_droute STAGE=8_setup BLOCK_VIEWS=$(PART)/views $(OPENROAD) flow/lib/vt_setup.tcl)

$(TOP)/8_hold.odb: $(TOP)/8_hold.hash $(TOP)/8_setup.odb
	$(call top_stage,8_extract_setup,STAGE=8_setup $(OPENROAD) flow/lib/extract.tcl)
	$(call top_stage,8_hold,FROM=8_setup STAGE=8_hold BLOCK_VIEWS=$(PART)/views $(OPENROAD) flow/lib/vt_swap.tcl)

# The partitions' own layout goes into the top's GDS.
$(TOP)/9_final.gds: $(TOP)/9_final.hash $(TOP)/$(TOP_FINAL_FROM).odb $(PART)/views/cri_part.lef
	$(call top_stage,9_final,FROM=$(TOP_FINAL_FROM) BLOCK_VIEWS=$(PART)/views $(OPENROAD) flow/lib/final.tcl)
	$(call top_stage,9_gds,BLOCK_VIEWS=$(PART)/views scripts/gds.sh $(TOP) cri_top $(PART)/9_final.gds)

.PHONY: cri_top-synth cri_top-floorplan cri_top-pdn cri_top-gplace cri_top-place cri_top-cts \
	cri_top-groute cri_top-droute cri_top-hold cri_top-final
cri_top-synth: $(TOP)/1_synth.v
cri_top-floorplan: $(TOP)/2_floorplan.odb
cri_top-pdn: $(TOP)/3_pdn.odb
cri_top-gplace: $(TOP)/4_gplace.odb
cri_top-place: $(TOP)/5_place.odb
cri_top-cts: $(TOP)/6_cts.odb
cri_top-groute: $(TOP)/7_groute.odb
cri_top-droute: $(TOP)/8_droute.odb
cri_top-hold: $(TOP)/8_hold.odb
cri_top-final: $(TOP)/9_final.gds

# early sign-off
# CI doesn't place the top, so cri_top-early judges the synthesised netlist;
# cri_top-early-placed judges the placed database.
.PHONY: cri_top-early cri_top-early-placed
cri_top-early: $(TOP)/1_synth.v
	signoff run signoff/cri_top.toml --early $(TOP)/1_synth.v --out $(TOP)/early_synth

cri_top-early-placed: $(TOP)/5_place.odb
	signoff run signoff/cri_top.toml --early $(TOP)/5_place.odb --out $(TOP)/early_placed
