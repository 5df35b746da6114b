# Decoder unit test: Verilator build of decoder_core with the kit SRAM models,
# run at LANES 16 and 8 on the reference model's decoder vectors and on a
# case with equal slot metrics, where every outer decision is a tie.

ROOT    ?= $(abspath ../../..)
BUILD   ?= $(ROOT)/build/decoder/unit
CASES   ?= $(ROOT)/tests/cases
ORDERS  ?= o32 o16 o8 o4 o32_fail
LANES   ?= 16 8
RTLDIR  ?= $(ROOT)/rtl
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := $(addprefix $(RTLDIR)/,decoder_core.v decoder_ctrl.v inner_app.v \
       outer_bcjr.v interleaver.v sram_1p_512x64.v sram_1p_512x32.v sram_2p_512x32.v)
KIT := $(addprefix $(SRAM)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v \
       RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
TB  := tb_decoder.sv clock_gate_model.v
TIE := $(BUILD)/tie/dec_tie_o8

RUNS := $(addprefix $(CASES)/dec_,$(ORDERS)) $(TIE)

VFLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
          -DFUNCTIONAL --top-module tb_decoder

.PHONY: all run clean
all: run

$(BUILD)/L%/Vtb_decoder: $(RTL) $(TB)
	mkdir -p $(BUILD)/L$*
	verilator $(VFLAGS) -GLANES=$* -Mdir $(BUILD)/L$* $(KIT) $(RTL) $(TB) > $(BUILD)/L$*/build.log 2>&1 \
	  || (tail -30 $(BUILD)/L$*/build.log; exit 1)

$(TIE).out: tie_case.py $(ROOT)/model/ppmrx_model.py
	python3 tie_case.py $(dir $(TIE))

run: $(foreach l,$(LANES),$(BUILD)/L$(l)/Vtb_decoder) $(TIE).out
	@pass=0; fail=0; \
	for l in $(LANES); do for c in $(RUNS); do \
	  log=$(BUILD)/L$$l/$$(basename $$c).log; \
	  $(BUILD)/L$$l/Vtb_decoder +case=$$c > $$log 2>&1; \
	  grep -E "^(case|cycles|RESULT|ERROR)" $$log | head -20; \
	  if grep -q "^PASS" $$log; then pass=$$((pass+1)); else fail=$$((fail+1)); fi; \
	done; done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

clean:
	rm -rf $(BUILD)
