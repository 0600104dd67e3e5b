# Testbench runs: one Verilator build, one run per test

SIM_DIR := build/sim
SIM_BIN := $(SIM_DIR)/obj/Vcri_tb
SIM_PERIOD_NS := 1.25
SIM_RTL_BODY := $(filter-out rtl/cri_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macro/*.sv))
SIM_RTL := rtl/cri_pkg.sv $(SIM_RTL_BODY)
SIM_TB := tb/cri_tb_pkg.sv tb/cri_tb.sv
SIM_RUNS := workload channel_rate credit_latency lane_fill back_to_back retire_rotation starved_retire \
            random_1 random_2 core_reset link_reset apb_reset apb_reset_drain apb_reset_limit0 apb_regs power_up \
            status_core_reset

# The same bench at 16 slots, the fewest the specification allows
SIM16_DIR := build/sim16
SIM16_BIN := $(SIM16_DIR)/obj/Vcri_tb
SIM16_RUNS := $(SIM_RUNS)

# random_N runs the random test from seed N
sim_args = $(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1))

# Verilator inlines the bench's tasks into one long process, which the C++ compiler takes most of
# an hour to optimise. Unoptimised, the build takes about a minute and the runs about 30 s in all.
# $(1) is the object folder and $(2) the package file.
define sim_build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module cri_tb --prefix Vcri_tb -j 4 --Mdir $(1) -Irtl -Itb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $(SIM_DIR)/cell_models.sv $(2) $(SIM_RTL_BODY) $(SIM_TB) > $(1)/../build.log 2>&1 \
  || (grep -m 20 '%Error' $(1)/../build.log; exit 1)
endef

# $(1) is the binary, $(2) the log folder and $(3) the run
define sim_run
@$(1) $(call sim_args,$(3)) +period_ns=$(SIM_PERIOD_NS) > $(2)/$(3).log 2>&1; \
  grep '^FIGURE' $(2)/$(3).log; \
  grep -E '^(ERROR|BENCH)' $(2)/$(3).log | sed 's/^/$(3): /'; \
  grep -qx 'BENCH PASS' $(2)/$(3).log && ! grep -q 'BENCH FAIL' $(2)/$(3).log
endef

.PHONY: sim sim-build sim-nslots16 $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-nslots16-,$(SIM16_RUNS))

sim: $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_BIN)

# The kit's clock gate model is a UDP with timing checks, so the bench builds a plain latch model.
$(SIM_DIR)/cell_models.sv:
	mkdir -p $(SIM_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(SIM_BIN): $(SIM_RTL) $(SIM_TB) $(SIM_DIR)/cell_models.sv
	mkdir -p $(SIM_DIR)/obj
	$(call sim_build,$(SIM_DIR)/obj,rtl/cri_pkg.sv)

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BIN)
	$(call sim_run,$(SIM_BIN),$(SIM_DIR),$*)

# 16 slots: the package is copied into build/sim16 by sed with NSLOTS = 16, and the build stops
# when the line that it rewrites has changed. The copy is generated and never committed.
sim-nslots16: $(addprefix sim-nslots16-,$(SIM16_RUNS))

$(SIM16_DIR)/cri_pkg.sv: rtl/cri_pkg.sv
	mkdir -p $(SIM16_DIR)
	sed 's/^\(  parameter int NSLOTS = \)32;$$/\116;/' $< > $@.new
	grep -qx '  parameter int NSLOTS = 16;' $@.new
	mv $@.new $@

$(SIM16_BIN): $(SIM16_DIR)/cri_pkg.sv $(SIM_RTL) $(SIM_TB) $(SIM_DIR)/cell_models.sv
	mkdir -p $(SIM16_DIR)/obj
	$(call sim_build,$(SIM16_DIR)/obj,$(SIM16_DIR)/cri_pkg.sv)

$(addprefix sim-nslots16-,$(SIM16_RUNS)): sim-nslots16-%: $(SIM16_BIN)
	$(call sim_run,$(SIM16_BIN),$(SIM16_DIR),$*)
