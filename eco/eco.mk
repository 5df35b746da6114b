# RELEASE 1.1
# A metal-only ECO on release 1.0's final database (build/flow/final.odb).
# The patched RTL, model, bench and cases live in a copy under build/ that
# eco/make_copy.py writes from eco/patches onto release 1.0's sources.
# The Makefile includes this file, and make_copy.py applies, only at the
# commits of release 1.1 (002432b to bfb36c7), where rtl/ and model/ hold
# release 1.0's sources; later commits keep it for reference and build
# the layout from the current RTL.

ECO_SRC    := build/eco1/src
ECO_SYNTH  := build/eco1/synth
ECO_FLOW   := build/eco1/flow
ECO_NETSIM := build/eco1/netsim
ECO_CONFIG := signoff/ppmrx_chip_eco1.toml

.PHONY: eco-copy eco-synth eco1 eco-gds eco-views eco-image eco-checks eco-checks-bad eco-spares eco-spares-bad eco-masks eco-masks-bad eco-latch-paths \
        eco-front signoff-1.0

# The sub-make that runs 1.0's checks on the ECO's folder (ECO_MAKE below)
# sets FLOW to it, and takes none of these rules.
ifneq ($(FLOW),$(ECO_FLOW))

# log and time one step of the ECO, as run does for the flow's stages
define eco_run
	@mkdir -p $(ECO_FLOW)/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(ECO_FLOW)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/stage_times.txt; \
	else \
	  grep -v STA-0349 $(ECO_FLOW)/logs/$(1).log | tail -30; echo "$(1) failed, log in $(ECO_FLOW)/logs/$(1).log"; exit 1; \
	fi
endef

# PATCHED COPY
# Rewritten only when a source or a patch changed, so its stamp keeps its date.
$(ECO_SRC)/.stamp: FORCE
	@python3 eco/make_copy.py --out $(ECO_SRC)

eco-copy: $(ECO_SRC)/.stamp

# SYNTHESIS OF THE PATCHED RTL
# 1.0's synthesis script and settings on the copy's file list. Equivalence
# proves the ECO'd netlist against this one.
$(ECO_SYNTH)/rtl_files.txt: $(ECO_SRC)/.stamp
	@mkdir -p $(@D)
	@python3 -c "import json; print('\n'.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" > $@

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/rtl_files.txt flow/synth.tcl flow/setup.tcl flow/abc_delay.script flow/config.tcl
	$(call eco_run,synth,env FLOW_DIR=$(ECO_SYNTH) yosys -c flow/synth.tcl)

eco-synth: $(ECO_SYNTH)/synth.v

# ECO STAGE
# Views of an older ECO'd database are removed, since the checks below
# take the database as built.
$(ECO_FLOW)/final.odb: $(FLOW)/final.odb eco/eco1.tcl
	@rm -rf $(ECO_FLOW)/views
	$(call eco_run,eco1,env FLOW_DIR=$(ECO_FLOW) ECO_BASE=$(FLOW) $(OPENROAD) eco/eco1.tcl)

eco1: $(ECO_FLOW)/final.odb

# STREAM, SEAL RING AND FILL
# As for 1.0. Fill on each layer follows that layer's shapes, so the
# layers that the ECO leaves alone get 1.0's fill again.
$(ECO_FLOW)/stream.gds: $(ECO_FLOW)/final.odb flow/stream.py
	$(call eco_run,stream,klayout -b -r flow/stream.py -rd def_in=$(ECO_FLOW)/final.def -rd gds_out=$@)

$(ECO_FLOW)/sealed.gds: $(ECO_FLOW)/stream.gds
	$(call eco_run,seal,env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd input=$< -rd output=$@)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/sealed.gds flow/fill.py
	$(call eco_run,fill,klayout -b -r flow/fill.py -rd gds_in=$< -rd gds_out=$@)

eco-gds: $(ECO_FLOW)/final.gds

# CHECKS ON THE ECO'D DATABASE
# 1.0's targets with FLOW on the ECO's folder. -o keeps the sub-make from
# remaking the ECO'd database through 1.0's stage rules. The scan chains
# are 1.0's, which the ECO leaves as they were.
ECO_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.gds \
           NETLIST=$(ECO_FLOW)/final.v SCAN_CHAINS=$(FLOW)/reports/scan_chains.txt NETSIM_BUILD=$(ECO_NETSIM)

eco-views: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds
	$(ECO_MAKE) views

# 1.0's spare check asks every spare input to be tied, so the ECO'd die
# has a check of its own that also counts the spares used.
eco-spares: $(ECO_FLOW)/final.odb
	$(call eco_run,check_spares,env CHECK_DB=$(ECO_FLOW)/final.odb $(OPENROAD) eco/check_spares.tcl)
	@grep -h "^PASS" $(ECO_FLOW)/logs/check_spares.log

eco-spares-bad: $(ECO_FLOW)/final.odb
	@mkdir -p $(ECO_FLOW)/physical $(ECO_FLOW)/logs
	@env CHECK_DB=$(ECO_FLOW)/final.odb BAD_DB=$(ECO_FLOW)/physical/bad_spares.odb $(OPENROAD) eco/bad_spares.tcl \
	  > $(ECO_FLOW)/logs/bad_spares.log 2>&1
	@if env CHECK_DB=$(ECO_FLOW)/physical/bad_spares.odb $(OPENROAD) eco/check_spares.tcl > $(ECO_FLOW)/logs/check_bad_spares.log 2>&1; then \
	  echo "eco/check_spares.tcl passed a bad input"; exit 1; fi
	@grep -h "^FAIL" $(ECO_FLOW)/logs/check_bad_spares.log

# Setup in shift and capture past the test input latches, for the README's
# table: sign-off reads 0 ns at their D pins, which borrow time.
eco-latch-paths: eco-views
	@for mode in shift capture; do \
	  env FLOW_DIR=$(ECO_FLOW) REPORT_MODE=$$mode $(OPENROAD) eco/latch_paths.tcl > $(ECO_FLOW)/logs/latch_paths_$$mode.log 2>&1 \
	    || { echo "latch paths: $$mode failed, log in $(ECO_FLOW)/logs/latch_paths_$$mode.log"; exit 1; }; \
	  borrow=$$(awk '/^actual time borrow/ {print $$4; exit}' $(ECO_FLOW)/logs/latch_paths_$$mode.log); \
	  most=$$(awk '/^max time borrow/ {print $$4; exit}' $(ECO_FLOW)/logs/latch_paths_$$mode.log); \
	  after=$$(awk '/^Endpoint +Delay/ {getline; getline; print $$1, $$(NF-1); exit}' $(ECO_FLOW)/logs/latch_paths_$$mode.log); \
	  [ -n "$$borrow" ] && [ -n "$$after" ] || { echo "latch paths: $$mode report unread"; exit 1; }; \
	  echo "latch paths $$mode slow: borrow $$borrow ns of $$most ns at the worst latch; stage after the latches: $$after ns"; \
	done

# Layer by layer against 1.0's GDS: only Metal1 to Metal4 and Via1 to Via3
# may differ. The refusal adds one Metal5 square to a copy.
eco-masks: $(FLOW)/final.gds $(ECO_FLOW)/final.gds
	$(call eco_run,masks,python3 eco/compare_masks.py $(FLOW)/final.gds $(ECO_FLOW)/final.gds)
	@grep -h "^PASS" $(ECO_FLOW)/logs/masks.log

eco-masks-bad: $(FLOW)/final.gds $(ECO_FLOW)/final.gds
	@mkdir -p $(ECO_FLOW)/physical $(ECO_FLOW)/logs
	@python3 eco/bad_masks.py $(ECO_FLOW)/final.gds $(ECO_FLOW)/physical/bad_masks.gds
	@if python3 eco/compare_masks.py $(FLOW)/final.gds $(ECO_FLOW)/physical/bad_masks.gds > $(ECO_FLOW)/logs/check_bad_masks.log 2>&1; then \
	  echo "eco/compare_masks.py passed a bad input"; exit 1; fi
	@grep -h "^FAIL" $(ECO_FLOW)/logs/check_bad_masks.log

ECO_PHYSICAL     := check-util check-decap check-tm2 check-top-layer check-clock check-views
ECO_PHYSICAL_BAD := $(ECO_PHYSICAL:%=%-bad)

eco-checks: eco-views
	@status=0; \
	$(ECO_MAKE) -k netsim $(ECO_PHYSICAL) || status=1; \
	$(MAKE) --no-print-directory eco-spares || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory eco-latch-paths || status=1; \
	exit $$status

eco-checks-bad: eco-views
	@status=0; \
	$(ECO_MAKE) -k netsim-bad $(ECO_PHYSICAL_BAD) || status=1; \
	$(MAKE) --no-print-directory eco-spares-bad || status=1; \
	$(MAKE) --no-print-directory eco-masks-bad || status=1; \
	exit $$status

# LAYOUT PICTURE
# The ECO'd die with the patched cells marked, for runs/routed.png.
eco-image: $(ECO_FLOW)/final.odb
	$(call eco_run,image,klayout -zz -rd layout=$(ECO_FLOW)/final.def -rd cells=$(ECO_FLOW)/reports/eco_cells.txt \
	  -rd image=$(ECO_FLOW)/routed.png -r flow/routed_image.py)

# SIGN-OFF
# Release 1.1 is the ECO'd die: sign-off on its database and GDS with the
# project's checks beside it. 1.0's own sign-off stays as signoff-1.0.
eco-front: models models-bad eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco1

signoff: $(FLOW)/final.gds $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds $(ECO_SYNTH)/synth.v eco-views models models-bad eco-copy
	@mkdir -p $(ECO_FLOW)/logs
	@status=0; \
	$(MAKE) -k eco-checks eco-checks-bad > $(ECO_FLOW)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run $(ECO_CONFIG) -D base=$(FLOW) -D flow=$(ECO_FLOW) || status=1; \
	wait $$own || status=1; \
	cat $(ECO_FLOW)/logs/own_checks.log; \
	exit $$status

endif
