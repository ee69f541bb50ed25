# ============================================================================
# bench.mk : SRAM core model of the ECO bench, with stuck cells
# ============================================================================

# The kit's core model with stuck cells that the bench of the patched copy
# sets between MBIST runs. The ECO's sign-off reads it beside each SRAM
# macro's own model.
ECO_BENCH_DIR    := $(BUILD)/eco/bench
ECO_FAULT_CORE   := $(ECO_BENCH_DIR)/sram_core_fault.sv
ECO_KIT_CORE     := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ECO_SRAM_MACROS  := $(foreach macro,$(SRAM_64) $(SRAM_32),$(SRAM_DIR)/verilog/$(macro).v)

$(ECO_FAULT_CORE): eco/sram_fault_model.py tests/mbist/stuck_model.py $(ECO_KIT_CORE) $(ECO_SRAM_MACROS)
	@mkdir -p $(@D)
	python3 -B eco/sram_fault_model.py $(ECO_KIT_CORE) $(addprefix --macro ,$(ECO_SRAM_MACROS)) -o $@

.PHONY: eco-bench-model
eco-bench-model: $(ECO_FAULT_CORE)
