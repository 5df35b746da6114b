# Physical flow: one target a stage, each saving build/flow/<stage>.odb.
# Stamps hold a checksum of each stage's scripts and settings, and change
# only when their content does, so a stage reruns when it or a stage
# before it changed.

FLOW        ?= build/flow
export FLOW_DIR := $(FLOW)
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

OPENROAD    := openroad -no_init -exit
SIGNOFF_OUT := build/signoff/ci

RTL_FILES   := $(shell python3 flow/rtl_files.py 2>/dev/null)
SDC_FILES   := $(wildcard constraints/*.sdc)

.PHONY: signoff views gds cases unit all synth floorplan pads macros scan pdn place spares cts hold route eco final report image routed-image check check-floorplan check-bad signoff-front signoff-early ci clean FORCE
all: place

# STAMPS
# section STAGE: the settings of one stage of flow/config.tcl, with DESIGN
section = awk '/^\# [A-Z][A-Z ]*$$/ {part = substr($$0, 3)} part == "DESIGN" || part == "$(1)"' flow/config.tcl

define stamp
$(FLOW)/stamps/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); $$(call section,$(3)); } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,flow/synth.tcl flow/setup.tcl flow/abc_delay.script flow/rtl_files.py $(RTL_FILES),SYNTHESIS))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/setup.tcl,FLOORPLAN))
$(eval $(call stamp,pads,flow/pads.tcl flow/setup.tcl,PADS))
$(eval $(call stamp,macros,flow/macros.tcl flow/setup.tcl,MACROS))
$(eval $(call stamp,scan,flow/scan.tcl flow/setup.tcl,SCAN))
$(eval $(call stamp,pdn,flow/pdn.tcl flow/setup.tcl,POWER))
$(eval $(call stamp,place,flow/place.tcl flow/stitch.tcl flow/fanout_tree.tcl flow/setup.tcl $(SDC_FILES),PLACEMENT))
$(eval $(call stamp,spares,flow/spares.tcl flow/setup.tcl,SPARES))
$(eval $(call stamp,cts,flow/cts.tcl flow/setup.tcl,CLOCK TREE))
$(eval $(call stamp,hold,flow/hold.tcl flow/setup.tcl $(SDC_FILES),CLOCK TREE))
$(eval $(call stamp,route,flow/route.tcl flow/setup.tcl,ROUTING))
$(eval $(call stamp,eco,flow/eco.tcl flow/setup.tcl $(SDC_FILES),ROUTING))
$(eval $(call stamp,eco_cap,flow/eco_cap.tcl flow/setup.tcl $(SDC_FILES),ROUTING))
$(eval $(call stamp,eco_out,flow/eco_out.tcl flow/setup.tcl $(SDC_FILES),ROUTING))

# run STAGE, COMMAND: log, time and keep the log's tail on failure
define run
	@mkdir -p $(FLOW)/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/stage_times.txt; \
	else \
	  grep -v STA-0349 $(FLOW)/logs/$(1).log | tail -30; echo "$(1) failed, log in $(FLOW)/logs/$(1).log"; exit 1; \
	fi
endef

# STAGES
$(FLOW)/rtl_files.txt: FORCE
	@mkdir -p $(@D)
	@python3 flow/rtl_files.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/synth.v: $(FLOW)/stamps/synth.sum $(FLOW)/rtl_files.txt
	$(call run,synth,yosys -c flow/synth.tcl)
	@python3 flow/unit_cells.py $(FLOW)/reports/synth_stat.json ppmrx_chip > $(FLOW)/reports/synth_units.txt

$(FLOW)/floorplan.odb: $(FLOW)/synth.v $(FLOW)/stamps/floorplan.sum
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/pads.odb: $(FLOW)/floorplan.odb $(FLOW)/stamps/pads.sum
	$(call run,pads,$(OPENROAD) flow/pads.tcl)

$(FLOW)/macros.odb: $(FLOW)/pads.odb $(FLOW)/stamps/macros.sum
	$(call run,macros,$(OPENROAD) flow/macros.tcl)

$(FLOW)/scan.odb: $(FLOW)/macros.odb $(FLOW)/stamps/scan.sum
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW)/pdn.odb: $(FLOW)/scan.odb $(FLOW)/stamps/pdn.sum
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW)/place.odb: $(FLOW)/pdn.odb $(FLOW)/stamps/place.sum
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(FLOW)/spares.odb: $(FLOW)/place.odb $(FLOW)/stamps/spares.sum
	$(call run,spares,$(OPENROAD) flow/spares.tcl)

$(FLOW)/cts.odb: $(FLOW)/spares.odb $(FLOW)/stamps/cts.sum
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW)/hold_fast.odb: $(FLOW)/cts.odb $(FLOW)/stamps/hold.sum
	$(call run,hold_fast,env HOLD_STAGE=fast $(OPENROAD) flow/hold.tcl)

$(FLOW)/hold_slow.odb: $(FLOW)/hold_fast.odb $(FLOW)/stamps/hold.sum
	$(call run,hold_slow,env HOLD_STAGE=slow $(OPENROAD) flow/hold.tcl)

$(FLOW)/hold_shift_slow.odb: $(FLOW)/hold_slow.odb $(FLOW)/stamps/hold.sum
	$(call run,hold_shift_slow,env HOLD_STAGE=shift_slow $(OPENROAD) flow/hold.tcl)

$(FLOW)/hold_shift_fast.odb: $(FLOW)/hold_shift_slow.odb $(FLOW)/stamps/hold.sum
	$(call run,hold_shift_fast,env HOLD_STAGE=shift_fast $(OPENROAD) flow/hold.tcl)

$(FLOW)/route.odb: $(FLOW)/hold_shift_fast.odb $(FLOW)/stamps/route.sum
	$(call run,route,$(OPENROAD) flow/route.tcl)

# Hold ECO on the routed database, one corner and one mode a session
$(FLOW)/route_slow.spef: $(FLOW)/route.odb flow/extract.tcl flow/parasitics.tcl
	$(call run,extract_route_slow,env EXTRACT_STAGE=route EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)

$(FLOW)/eco_slow.odb: $(FLOW)/route.odb $(FLOW)/route_slow.spef $(FLOW)/stamps/eco.sum
	$(call run,eco_slow,env ECO_STAGE=slow $(OPENROAD) flow/eco.tcl)

$(FLOW)/eco_slow_test.odb: $(FLOW)/eco_slow.odb $(FLOW)/stamps/eco.sum
	$(call run,eco_slow_test,env ECO_STAGE=slow_test $(OPENROAD) flow/eco.tcl)

$(FLOW)/eco_fast.odb: $(FLOW)/eco_slow_test.odb $(FLOW)/stamps/eco.sum
	$(call run,eco_fast,env ECO_STAGE=fast $(OPENROAD) flow/eco.tcl)

$(FLOW)/eco_fast_test.odb: $(FLOW)/eco_fast.odb $(FLOW)/stamps/eco.sum
	$(call run,eco_fast_test,env ECO_STAGE=fast_test $(OPENROAD) flow/eco.tcl)

# Slew, capacitance and setup sizing on the ECO's routed database
$(FLOW)/eco_fast_test_slow.spef: $(FLOW)/eco_fast_test.odb flow/extract.tcl flow/parasitics.tcl
	$(call run,extract_eco_slow,env EXTRACT_STAGE=eco_fast_test EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)

$(FLOW)/eco_size.odb: $(FLOW)/eco_fast_test.odb $(FLOW)/eco_fast_test_slow.spef $(FLOW)/stamps/eco.sum
	$(call run,eco_size,env ECO_STAGE=size $(OPENROAD) flow/eco.tcl)

# Slew at the macro pins on the extraction of the sized, routed database
$(FLOW)/eco_size_slow.spef: $(FLOW)/eco_size.odb flow/extract.tcl flow/parasitics.tcl
	$(call run,extract_size_slow,env EXTRACT_STAGE=eco_size EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)

$(FLOW)/eco_slew.odb: $(FLOW)/eco_size.odb $(FLOW)/eco_size_slow.spef $(FLOW)/stamps/eco.sum
	$(call run,eco_slew,env ECO_STAGE=slew $(OPENROAD) flow/eco.tcl)

# Buffers at macro output pins over their capacitance limit on the slow
# extraction of the slew session's database
$(FLOW)/eco_slew_slow.spef: $(FLOW)/eco_slew.odb flow/extract.tcl flow/parasitics.tcl
	$(call run,extract_slew_slow,env EXTRACT_STAGE=eco_slew EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)

$(FLOW)/eco_cap.odb: $(FLOW)/eco_slew.odb $(FLOW)/eco_slew_slow.spef $(FLOW)/stamps/eco_cap.sum
	$(call run,eco_cap,$(OPENROAD) flow/eco_cap.tcl)

# Hold at fast last, in a session of its own (flow/eco_cap.tcl, ECO_CORNER=fast)
$(FLOW)/eco_hold_fast.odb: $(FLOW)/eco_cap.odb $(FLOW)/stamps/eco_cap.sum
	$(call run,eco_hold_fast,env ECO_CORNER=fast $(OPENROAD) flow/eco_cap.tcl)

# Output ports' hold at fast behind repair buffers (flow/eco_out.tcl)
$(FLOW)/eco_out.odb: $(FLOW)/eco_hold_fast.odb $(FLOW)/stamps/eco_out.sum
	$(call run,eco_out,$(OPENROAD) flow/eco_out.tcl)

$(FLOW)/final.odb: $(FLOW)/eco_out.odb flow/final.tcl
	$(call run,final,$(OPENROAD) flow/final.tcl)

# flow/final.tcl writes final.def beside final.odb
$(FLOW)/final.def: $(FLOW)/final.odb
	@test -f $@ || { echo "$@ missing after flow/final.tcl"; exit 1; }

# LAYOUT FINISH
# Stream, seal ring and fill after the routed database
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_UM      := $(shell awk '$$2 == "die_size" {print $$3}' flow/config.tcl)

$(FLOW)/stream.gds: $(FLOW)/final.def flow/stream.py
	$(call run,stream,klayout -b -r flow/stream.py -rd def_in=$< -rd gds_out=$@)

$(FLOW)/sealed.gds: $(FLOW)/stream.gds
	$(call run,seal,env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd input=$< -rd output=$@)

$(FLOW)/final.gds: $(FLOW)/sealed.gds flow/fill.py
	$(call run,fill,klayout -b -r flow/fill.py -rd gds_in=$< -rd gds_out=$@)

# HAND-OFF VIEWS
# GDS, LEF, netlists, Liberty and SPEF a corner, SDC a mode, in one folder.
# One OpenROAD session a corner
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODES := func bist shift capture

$(VIEWS)/ppmrx_chip.lef: $(FLOW)/final.odb flow/views.tcl
	$(call run,views,$(OPENROAD) flow/views.tcl)

$(VIEWS)/ppmrx_chip_%.lib: $(FLOW)/final.odb flow/views_timing.tcl flow/parasitics.tcl
	$(call run,views_$*,env VIEWS_CORNER=$(firstword $(subst _, ,$*)) $(OPENROAD) flow/views_timing.tcl)

$(VIEWS)/ppmrx_chip_%.sdc: $(FLOW)/final.odb flow/views_sdc.tcl constraints/%.sdc constraints/common.sdc \
                           $(VIEWS)/ppmrx_chip_slow_1p08V_125C.lib
	$(call run,views_sdc_$*,env VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl)

$(VIEWS)/ppmrx_chip.gds: $(FLOW)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEWS)/ppmrx_chip.lef $(VIEW_CORNERS:%=$(VIEWS)/ppmrx_chip_%.lib) $(MODES:%=$(VIEWS)/ppmrx_chip_%.sdc) \
       $(VIEWS)/ppmrx_chip.gds

# REPORTS
$(FLOW)/reports/place_summary.txt: $(FLOW)/place.odb flow/report.tcl
	$(call run,report,$(OPENROAD) flow/report.tcl)
	@cat $(FLOW)/reports/place_summary.txt

$(FLOW)/placed.png: $(FLOW)/reports/place_summary.txt flow/image.py
	$(call run,image,klayout -zz -rd layout=$(FLOW)/place.def -rd image=$@ -r flow/image.py)

$(FLOW)/routed.png: $(FLOW)/final.def flow/routed_image.py
	$(call run,routed_image,klayout -zz -rd layout=$(FLOW)/final.def -rd image=$@ -r flow/routed_image.py)

synth:     $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pads:      $(FLOW)/pads.odb
macros:    $(FLOW)/macros.odb
scan:      $(FLOW)/scan.odb
pdn:       $(FLOW)/pdn.odb
place:     $(FLOW)/place.odb
spares:    $(FLOW)/spares.odb
cts:       $(FLOW)/cts.odb
hold:      $(FLOW)/hold_shift_fast.odb
route:     $(FLOW)/route.odb
eco:       $(FLOW)/eco_out.odb
final:     $(FLOW)/final.odb
report:    $(FLOW)/reports/place_summary.txt
image:     $(FLOW)/placed.png
routed-image: $(FLOW)/routed.png
gds:       $(FLOW)/final.gds

# CHECKS

check: check-floorplan $(MODES:%=check-mode-%)

check-floorplan: $(FLOW)/place.odb
	$(call run,check_floorplan,$(OPENROAD) tests/check_floorplan.tcl)
	@grep -h "^PASS\|^FAIL\|^SKIP\|passed" $(FLOW)/logs/check_floorplan.log

check-mode-%: $(FLOW)/place.odb
	$(call run,check_$*,env CHECK_MODE=$* $(OPENROAD) tests/check_design.tcl)
	@grep -h "^PASS\|^FAIL\|passed" $(FLOW)/logs/check_$*.log

# Each check must refuse a broken input: a macro moved into the empty
# corner, a constraint that names nothing, an open supply pin.
check-bad: $(FLOW)/place.odb
	@$(OPENROAD) tests/bad_floorplan.tcl > $(FLOW)/logs/bad_floorplan.log 2>&1
	@if CHECK_DB=$(FLOW)/bad_floorplan.odb $(OPENROAD) tests/check_floorplan.tcl > $(FLOW)/logs/check_bad_floorplan.log 2>&1; then \
	  echo "floorplan check passed a broken floorplan"; exit 1; fi
	@grep -h "^FAIL" $(FLOW)/logs/check_bad_floorplan.log
	@if CHECK_DB=$(FLOW)/bad_floorplan.odb CHECK_SDC=$(FLOW)/bad.sdc $(OPENROAD) tests/check_design.tcl > $(FLOW)/logs/check_bad_design.log 2>&1; then \
	  echo "design check passed a broken design"; exit 1; fi
	@grep -h "^FAIL" $(FLOW)/logs/check_bad_design.log
	@echo "refusals: 2 passed, 0 failed"

# SIMULATION MODELS
# The kit's model of the two-port 512x32 macro (B0, B1) with a fault hook,
# which sign-off's bench and gate-level runs take from signoff/ppmrx_chip.toml
# and the BIST run's plusargs use. Rewritten only when its text changes.
SRAM_FAULT_MODEL := build/models/sram_2p_512x32_fault.v

.PHONY: models models-bad
models:
	@python3 tb/sram_fault_model.py $(SRAM_FAULT_MODEL)

# The writer must refuse a core whose port B reads it cannot find.
models-bad:
	@mkdir -p build/models/bad
	@sed '/dr_b_r\s*<=/d' $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  > build/models/bad/core_no_port_b_read.v
	@if python3 tb/sram_fault_model.py build/models/bad/model.v --core build/models/bad/core_no_port_b_read.v; then \
	  echo "sram-fault-model wrote a model from a core without port B reads"; exit 1; fi

# SIGN-OFF
signoff-front: models models-bad bench-copy
	signoff run signoff/ppmrx_chip.toml --only lock,design,bench --out $(SIGNOFF_OUT)

signoff-early: $(FLOW)/place.odb
	signoff run signoff/ppmrx_chip.toml --early $(FLOW)/place.odb

# The whole sign-off on the final database and GDS and, beside it, the
# project's own netlist simulations and physical checks, each with its
# refusal of a bad input. Every part runs even when another fails; the own
# checks' output follows sign-off's.
signoff: $(FLOW)/final.odb $(FLOW)/final.gds views models models-bad bench-copy
	@mkdir -p $(FLOW)/logs
	@status=0; \
	$(MAKE) -k netsim netsim-bad check-physical check-physical-bad > $(FLOW)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/ppmrx_chip.toml -D flow=$(FLOW) || status=1; \
	wait $$own || status=1; \
	cat $(FLOW)/logs/own_checks.log; \
	exit $$status

# The bench and cases of the current RTL (tests/bench_copy.py)
.PHONY: bench-copy
bench-copy:
	@python3 tests/bench_copy.py --out build/bench

# NETLIST SIMULATIONS
# Scan shift and capture, memory BIST and the four-state output check on a
# gate-level netlist, the flow's final one unless NETLIST names another. A
# netlist of an earlier stage is written by make netsim-netlist STAGE=route,
# into build/netsim/route.v.
NETLIST      ?= $(FLOW)/final.v
SCAN_CHAINS  ?= $(FLOW)/reports/scan_chains.txt
NETSIM_BUILD ?= build/netsim

.PHONY: netsim-netlist netsim scan-sim bist-sim xsim netsim-bad scan-sim-bad scan-sim-swap scan-sim-cut scan-sim-capture bist-sim-bad xsim-bad \
        bist-sim-cell bist-sim-port-b bist-sim-write bist-sim-mutants

# No prerequisite, so that writing a netlist never starts the flow
netsim-netlist:
	@mkdir -p build/netsim
	NETLIST_DB=$(FLOW)/$(STAGE).odb NETLIST_OUT=build/netsim/$(STAGE).v $(OPENROAD) tests/netlist/write_netlist.tcl > build/netsim/$(STAGE).log 2>&1

netsim: scan-sim bist-sim xsim

scan-sim:
	@python3 tests/netlist/scan_sim.py $(NETLIST) --chains $(SCAN_CHAINS) --build $(NETSIM_BUILD)

bist-sim:
	@python3 tests/netlist/bist_sim.py $(NETLIST) --build $(NETSIM_BUILD)

xsim:
	@python3 tests/netlist/xsim.py $(NETLIST) --build $(NETSIM_BUILD)

# Each run must refuse a broken input: two scan flops swapped, a chain cut,
# a wrong bit taken at the capture clock, three faults planted in one
# macro's SRAM model (each must fail that macro alone, and two of them must
# be missed once the BIST collar is changed), an X driven into the irq pad.
netsim-bad: scan-sim-bad bist-sim-bad bist-sim-mutants xsim-bad

scan-sim-bad: scan-sim-swap scan-sim-cut scan-sim-capture

scan-sim-swap:
	@if python3 tests/netlist/scan_sim.py $(NETLIST) --chains $(SCAN_CHAINS) --swap 3:400 --build $(NETSIM_BUILD)/bad_swap; then \
	  echo "scan-sim passed a netlist with two flops swapped"; exit 1; fi

scan-sim-cut:
	@if python3 tests/netlist/scan_sim.py $(NETLIST) --chains $(SCAN_CHAINS) --cut 5:600 --build $(NETSIM_BUILD)/bad_cut; then \
	  echo "scan-sim passed a netlist with a cut chain"; exit 1; fi

scan-sim-capture:
	@if python3 tests/netlist/scan_sim.py $(NETLIST) --chains $(SCAN_CHAINS) --force-capture 2:300 --build $(NETSIM_BUILD)/bad_capture; then \
	  echo "scan-sim passed a wrong captured bit"; exit 1; fi

bist-sim-bad: bist-sim-cell bist-sim-port-b bist-sim-write

# FAULT: bist-sim-fault,NAME,FAULT,MACRO,TEXT runs bist-sim with a planted
# fault on NETLIST (or with BIST_RTL set, on the RTL under that root) and
# fails unless BIST_STATUS flags MACRO alone.
define bist-fault
	@mkdir -p $(NETSIM_BUILD)/$(1)
	@python3 tests/netlist/bist_sim.py $(if $(BIST_RTL),--rtl $(BIST_RTL),$(NETLIST)) --fault $(2) \
	  --build $(NETSIM_BUILD)/$(1) > $(NETSIM_BUILD)/$(1)/result.txt; status=$$?; cat $(NETSIM_BUILD)/$(1)/result.txt; \
	if [ $$status -eq 0 ]; then echo "bist-sim passed $(4) in macro $(3)"; exit 1; fi; \
	if ! grep -q "^bist-sim fault located in $(3) alone" $(NETSIM_BUILD)/$(1)/result.txt; then \
	  echo "bist-sim did not flag macro $(3) alone"; exit 1; fi
endef

# A stuck cell in the one-port A2; a stuck bit on the read data of B1's
# port B alone, which only the port B read pass (march element 6) sees; a
# cell of B0 that loses port A writes of 1, which the reads after the write
# see while the BIST reads write nothing.
bist-sim-cell:
	$(call bist-fault,bad_fault,a2:37:17,a2,a stuck cell)

bist-sim-port-b:
	$(call bist-fault,bad_port_b,b1:37:17:1:read_b,b1,a port B read fault)

bist-sim-write:
	$(call bist-fault,bad_write,b0:300:5:1:write_a,b0,a lost write)

# The two fault runs above on the RTL, then on copies of the RTL in which
# the BIST collar sends no port B read (op_valid inverted in its port B
# request) or writes at every port A operation (a_bist_wen stuck at 1):
# each fault must be flagged on the RTL and missed on its changed copy.
BIST_MUTANTS := $(NETSIM_BUILD)/bist_mutants

bist-sim-mutants:
	@rm -rf $(BIST_MUTANTS) && mkdir -p $(BIST_MUTANTS)/port_b $(BIST_MUTANTS)/write
	@cp -r rtl $(BIST_MUTANTS)/port_b/ && cp -r rtl $(BIST_MUTANTS)/write/
	@sed -i 's/^\(  assign op_b       = \)op_valid & in_range & use_port_b;/\1~op_valid \& in_range \& use_port_b;/' \
	  $(BIST_MUTANTS)/port_b/rtl/mbist_collar.v
	@sed -i "s/^\(      a_bist_wen  <= \)op_a & op_write;/\11'b1;/" $(BIST_MUTANTS)/write/rtl/mbist_collar.v
	@for copy in port_b write; do \
	  if cmp -s rtl/mbist_collar.v $(BIST_MUTANTS)/$$copy/rtl/mbist_collar.v; then \
	    echo "bist-sim-mutants: the $$copy change found nothing to change in rtl/mbist_collar.v"; exit 1; fi; done
	$(MAKE) --no-print-directory bist-sim-port-b bist-sim-write BIST_RTL=. NETSIM_BUILD=$(BIST_MUTANTS)/rtl
	@for run in "port_b b1:37:17:1:read_b" "write b0:300:5:1:write_a"; do set -- $$run; \
	  if python3 tests/netlist/bist_sim.py --rtl $(BIST_MUTANTS)/$$1 --fault $$2 --build $(BIST_MUTANTS)/$$1/run \
	    > $(BIST_MUTANTS)/$$1/result.txt; then \
	    echo "bist-sim-mutants: $$1 changed: $$(grep '^bist-sim fault' $(BIST_MUTANTS)/$$1/result.txt)"; \
	  else echo "bist-sim-mutants: the $$1 fault was still flagged with the collar changed"; \
	    cat $(BIST_MUTANTS)/$$1/result.txt; exit 1; fi; done

xsim-bad:
	@if python3 tests/netlist/xsim.py $(NETLIST) --force-x irq --build $(NETSIM_BUILD)/bad_x; then \
	  echo "xsim passed an unknown irq"; exit 1; fi

# PHYSICAL TARGETS
# Targets of the specification that sign-off does not measure, on the final
# database and GDS. Each -bad target breaks a copy and must see its check
# refuse it.
PHYSICAL    := $(FLOW)/physical

.PHONY: check-physical check-physical-bad check-util check-spares check-decap check-tm2 check-top-layer check-clock check-views \
        check-util-bad check-spares-bad check-decap-bad check-tm2-bad check-top-layer-bad check-clock-bad check-views-bad

check-physical: check-util check-spares check-decap check-tm2 check-top-layer check-clock check-views check-reset-out
check-physical-bad: check-util-bad check-spares-bad check-decap-bad check-tm2-bad check-top-layer-bad check-clock-bad check-views-bad check-reset-out-bad

check-util check-spares check-decap: check-%: $(FLOW)/final.odb
	$(call run,check_$*,$(OPENROAD) tests/physical/check_$*.tcl)
	@grep -h "^PASS" $(FLOW)/logs/check_$*.log

check-tm2: $(FLOW)/final.gds
	$(call run,check_tm2,python3 tests/physical/check_tm2.py $<)
	@grep -h -A10 "^PASS" $(FLOW)/logs/check_tm2.log

check-util-bad check-spares-bad check-decap-bad: check-%-bad: $(FLOW)/final.odb
	@mkdir -p $(PHYSICAL) $(FLOW)/logs
	@BAD_DB=$(PHYSICAL)/bad_$*.odb $(OPENROAD) tests/physical/bad_$*.tcl > $(FLOW)/logs/bad_$*.log 2>&1
	@if CHECK_DB=$(PHYSICAL)/bad_$*.odb $(OPENROAD) tests/physical/check_$*.tcl > $(FLOW)/logs/check_bad_$*.log 2>&1; then \
	  echo "check_$* passed a bad input"; exit 1; fi
	@grep -h "^FAIL" $(FLOW)/logs/check_bad_$*.log

check-tm2-bad: $(FLOW)/final.gds
	@mkdir -p $(PHYSICAL) $(FLOW)/logs
	@python3 tests/physical/bad_tm2.py $< $(PHYSICAL)/bad_tm2.gds > $(FLOW)/logs/bad_tm2.log 2>&1
	@if python3 tests/physical/check_tm2.py $(PHYSICAL)/bad_tm2.gds > $(FLOW)/logs/check_bad_tm2.log 2>&1; then \
	  echo "check_tm2 passed a bad input"; exit 1; fi
	@grep -h -A10 "^FAIL" $(FLOW)/logs/check_bad_tm2.log

# CLOCK TREE
# Skew and insertion a clock, the macros' early branches and the slew at
# every clock-tree pin, for each corner and mode on the final database with
# its extracted parasitics.
CLOCK_CORNERS := slow typ fast

check-clock: $(FLOW)/final.odb views
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(MODES); do \
	  if env REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_STAGE=final $(OPENROAD) flow/clock_skew.tcl \
	    > $(FLOW)/logs/clock_$${mode}_$$corner.log 2>&1; then :; else failed=1; fi; \
	  grep -h "^FAIL" $(FLOW)/logs/clock_$${mode}_$$corner.log | head -5; \
	  grep -h "clk skew" $(FLOW)/logs/clock_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock tree, reports in $(FLOW)/reports/clock_skew_final_*"; exit 1; fi; \
	echo "PASS clock tree at $(CLOCK_CORNERS) in $(MODES)"

check-clock-bad: $(FLOW)/final.odb
	@mkdir -p $(PHYSICAL) $(FLOW)/logs
	@CHECK_DB=$(FLOW)/final.odb BAD_DB=$(PHYSICAL)/bad_clock.odb $(OPENROAD) tests/physical/bad_clock.tcl > $(FLOW)/logs/bad_clock.log 2>&1
	@if env REPORT_CORNER=slow REPORT_MODE=func REPORT_STAGE=physical/bad_clock REPORT_PARASITICS=placement \
	  $(OPENROAD) flow/clock_skew.tcl > $(FLOW)/logs/check_bad_clock.log 2>&1; then \
	  echo "clock_skew passed a bad input"; exit 1; fi
	@grep -h "FAIL" $(FLOW)/logs/check_bad_clock.log | head -3

# Hand-off timing views: each corner's model and SPEF are that corner's
# (voltage, temperature, capacitance scale, delays ordered across corners).
check-views: views
	$(call run,check_views,python3 tests/physical/check_views.py $(VIEWS))
	@grep -h "^PASS" $(FLOW)/logs/check_views.log

check-views-bad: views
	@mkdir -p $(PHYSICAL) $(FLOW)/logs
	@python3 tests/physical/bad_views.py $(VIEWS) $(PHYSICAL)/bad_views > $(FLOW)/logs/bad_views.log 2>&1
	@if python3 tests/physical/check_views.py $(PHYSICAL)/bad_views > $(FLOW)/logs/check_bad_views.log 2>&1; then \
	  echo "check_views passed a bad input"; exit 1; fi
	@grep -h "^FAIL" $(FLOW)/logs/check_bad_views.log | head -3

# Signal wires stay on Metal1 to Metal5; bond pads are cells, not wires.
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

check-top-layer: $(FLOW)/final.odb
	$(call run,check_top_layer,python3 tests/physical/check_top_layer.py $(FLOW)/final.def --lef $(TECH_LEF))
	@grep -h "^PASS" $(FLOW)/logs/check_top_layer.log

check-top-layer-bad: $(FLOW)/final.odb
	@mkdir -p $(PHYSICAL) $(FLOW)/logs
	@python3 tests/physical/bad_top_layer.py $(FLOW)/final.def $(PHYSICAL)/bad_top_layer.def > $(FLOW)/logs/bad_top_layer.log 2>&1
	@if python3 tests/physical/check_top_layer.py $(PHYSICAL)/bad_top_layer.def --lef $(TECH_LEF) > $(FLOW)/logs/check_bad_top_layer.log 2>&1; then \
	  echo "check_top_layer passed a bad input"; exit 1; fi
	@grep -h "^FAIL" $(FLOW)/logs/check_bad_top_layer.log


# RESET ASSERTION AT THE PINS
# rst_n to the out_valid, lock, irq and spi_miso pads through their reset
# gates, with the clear arcs on, in the functional mode at each corner, on RESET_DB (the final database unless
# given) with its extracted or estimated parasitics. No prerequisite, so
# that naming a placed database never starts the flow.
RESET_DB      ?= $(FLOW)/final.odb
RESET_CORNERS := slow typ fast

.PHONY: check-reset-out check-reset-out-bad

check-reset-out:
	@mkdir -p $(FLOW)/logs
	@failed=0; \
	for corner in $(RESET_CORNERS); do \
	  log=$(FLOW)/logs/reset_out_$$corner.log; \
	  env RESET_CORNER=$$corner RESET_DB=$(RESET_DB) $(OPENROAD) flow/reset_out.tcl > $$log 2>&1 || failed=1; \
	  grep -h "^PASS reset_out\|^FAIL reset_out" $$log; \
	  if [ $$(grep -c "^PASS reset_out\|^FAIL reset_out" $$log) -ne 4 ]; then \
	    echo "FAIL reset_out $$corner: four pad results expected, log in $$log"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL rst_n to the pads on $(RESET_DB)"; exit 1; fi; \
	echo "PASS rst_n to the pads on $(RESET_DB) at $(RESET_CORNERS)"

# The check must refuse a bound cut below the path and a reset gate whose
# rst_n input is open, each for that reason.
check-reset-out-bad:
	@mkdir -p $(PHYSICAL) $(FLOW)/logs
	@CHECK_DB=$(RESET_DB) BAD_DB=$(PHYSICAL)/bad_reset_out.odb BAD_SDC=$(PHYSICAL)/bad_reset_out.sdc \
	  $(OPENROAD) tests/physical/bad_reset_out.tcl > $(FLOW)/logs/bad_reset_out.log 2>&1
	@if env RESET_CORNER=slow RESET_DB=$(RESET_DB) RESET_SDC=$(PHYSICAL)/bad_reset_out.sdc $(OPENROAD) flow/reset_out.tcl \
	  > $(FLOW)/logs/check_bad_reset_bound.log 2>&1; then echo "reset_out passed a bound below the path"; exit 1; fi
	@grep -q "^FAIL reset_out .* slack *-" $(FLOW)/logs/check_bad_reset_bound.log || \
	  { echo "reset_out refused the low bound for another reason"; tail -5 $(FLOW)/logs/check_bad_reset_bound.log; exit 1; }
	@grep -h "^FAIL" $(FLOW)/logs/check_bad_reset_bound.log
	@if env RESET_CORNER=slow RESET_DB=$(PHYSICAL)/bad_reset_out.odb $(OPENROAD) flow/reset_out.tcl \
	  > $(FLOW)/logs/check_bad_reset_gate.log 2>&1; then echo "reset_out passed an open reset gate"; exit 1; fi
	@grep -q "^FAIL reset_out slow irq: no path" $(FLOW)/logs/check_bad_reset_gate.log || \
	  { echo "reset_out refused the open reset gate for another reason"; tail -5 $(FLOW)/logs/check_bad_reset_gate.log; exit 1; }
	@grep -h "^FAIL" $(FLOW)/logs/check_bad_reset_gate.log
	@echo "refusals: 2 passed, 0 failed"


# TEST CASES
# Generated by the reference model and committed with it.
cases:
	python3 tests/gen_cases.py

# UNIT TESTS
# Model properties, then each unit group against the model's vectors.
unit:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) -C tests/unit/decoder BUILD=$(abspath build/unit/decoder)
	FRONTEND_BUILD=build/unit/frontend python3 tests/unit/frontend/run_frontend.py
	bash tests/unit/periph/run.sh

ci: unit signoff-front place check check-bad signoff-early report image
	@passed=$$(cat $(FLOW)/logs/check_floorplan.log $(foreach mode,$(MODES),$(FLOW)/logs/check_$(mode).log) | grep -c '^PASS'); \
	failed=$$(cat $(FLOW)/logs/check_floorplan.log $(foreach mode,$(MODES),$(FLOW)/logs/check_$(mode).log) | grep -c '^FAIL' || true); \
	echo "ci: $$passed passed, $$failed failed"

clean:
	rm -rf $(FLOW)

# PAD TABLE
# Pads and the empty corner of the integration notes, from the final DEF.
.PHONY: pad-table

pad-table: $(FLOW)/final.def flow/pad_table.py
	python3 flow/pad_table.py $< doc/pads.rst

# ACTIVITY
# Toggle rates of the intake, binner and histogram on the workload and on
# high-background streams, from Verilator VCDs of the RTL bench.
ACTIVITY_BUILD ?= build/activity

.PHONY: activity

activity:
	python3 tests/activity.py --build $(ACTIVITY_BUILD)
