# ============================================================================
# eco.mk : release 1.2, metal-only ECO of the top
# ============================================================================

# Release 1.1 is rebuilt by the rules of the top and the partition as they
# stand. The ECO's RTL and bench change is a patch that is applied to a copy
# of the sources, and the copy is synthesized as the level "eco", whose
# netlist is the reference of the ECO's equivalence.
ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCH      := eco/release_1_2.patch
ECO_SOURCES    := $(sort $(wildcard rtl/*/*.sv rtl/*/*.f tb/*.sv tb/models/*.v model/*.sv))

# ============================================================================
# Patched copy
# ============================================================================
STAMP_eco-src  = $(ECO_PATCH) $(ECO_SOURCES)
WORDS_eco-src  = $(ECO_SOURCES)

$(ECO_SRC)/applied: $(BUILD)/stamp/eco-src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch --batch --forward --silent -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# ============================================================================
# Synthesis of the copy
# ============================================================================
TOP_eco        := rte_top
FILES_eco      := $(ECO_DIR)/rtl.f
SDC_eco        := $(SDC_top)
MACROS_eco     := $(MACROS_top)
BOXES_eco      := $(BOXES_top)
CLOCKS_eco     := $(CLOCKS_top)
RESETS_eco     := $(RESETS_top)
PARAMS_eco     :=
LIBS_SLOW_eco   = $(LIBS_SLOW_top)
ECO_RTL        := $(addprefix $(ECO_SRC)/,$(call rtl_files,$(LISTS_top)))
ECO_NETLIST    := $(ECO_DIR)/synth/rte_top.v

STAMP_synth-eco = $(ECO_SRC)/applied $(ECO_RTL) $(SDC_eco) $(SYNTH_SCRIPT) tools/tools.mk
WORDS_synth-eco = $(ECO_RTL) $(THREADS)
$(BUILD)/stamp/synth-eco.sha: $(ECO_SRC)/applied

$(FILES_eco): $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@echo "$(ECO_RTL)" | tr ' ' '\n' > $@.new; \
	 if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call synth_rule,eco))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_NETLIST)

include eco/bench.mk

# ============================================================================
# Spare map
# ============================================================================
# The map is committed. It is written from the spare list and the places of
# the ECO_SPARE flops of the rebuilt release 1.1 top, and check-eco-map
# shows that the committed one is still the one those give.
ECO_MAP        := eco/spare_map.tcl
ECO_BLOCKED    := eco/spare_blocked.txt

$(ECO_DIR)/capture_flops.txt: $(TOP_DIR)/final.odb eco/capture_flops.tcl
	@mkdir -p $(ECO_DIR)/logs
	TOP_DIR=$(TOP_DIR) ECO_DIR=$(ECO_DIR) $(PNR_RUN) eco/capture_flops.tcl \
	    > $(ECO_DIR)/logs/capture_flops.log 2>&1 || { tail -20 $(ECO_DIR)/logs/capture_flops.log; exit 1; }

$(ECO_DIR)/spare_map.tcl: $(TOP_DIR)/spares.txt $(ECO_DIR)/capture_flops.txt eco/map_spares.py \
                          $(ECO_BLOCKED)
	python3 -B eco/map_spares.py $(TOP_DIR)/spares.txt $(ECO_DIR)/capture_flops.txt \
	    --blocked $(ECO_BLOCKED) -o $@ --report $(ECO_DIR)/spare_map.rpt

.PHONY: eco-map check-eco-map
eco-map: $(ECO_DIR)/spare_map.tcl
	cp $< $(ECO_MAP)
check-eco-map: $(ECO_DIR)/spare_map.tcl
	@cmp -s $< $(ECO_MAP) || { diff $(ECO_MAP) $< | head -20; \
	    echo "FAIL: $(ECO_MAP) is not the map of the rebuilt release 1.1 top"; exit 1; }
	@echo "$(ECO_MAP) is the map of the rebuilt release 1.1 top"

# ============================================================================
# Metal-only change
# ============================================================================
ECO_ENV        := $(subst TOP_LAYOUT_DIR=$(TOP_DIR),TOP_LAYOUT_DIR=$(ECO_DIR),$(TOP_ENV))
ECO_FINAL_DEF  := $(ECO_DIR)/final.def
ECO_FINAL_GDS  := $(ECO_DIR)/final.gds

$(ECO_DIR)/start.odb: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

ECO_LEFS       := $(TOP_LEFS)
ECO_RUN         = $(ECO_ENV) ECO_LEFS="$(ECO_LEFS)" $(PNR_RUN)

# Connections on the locked release 1.1 top
$(ECO_DIR)/connected.def $(ECO_DIR)/changed_nets.txt &: \
        $(ECO_DIR)/start.odb $(ECO_MAP) eco/metal_eco.tcl $(TOP_COMMON)
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_RUN) eco/metal_eco.tcl > $(ECO_DIR)/logs/metal_eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/metal_eco.log; exit 1; }
	@grep -E '^ECO:' $(ECO_DIR)/logs/metal_eco.log

# The changed nets alone, every other net held: the tapped nets' branches
# first, while no new wire is in the way of their pins, then the nets routed
# anew
$(ECO_DIR)/routed_tapped.def: $(ECO_DIR)/connected.def $(ECO_DIR)/changed_nets.txt eco/route_changed.tcl
	@mkdir -p $(ECO_DIR)/reports
	ECO_PASS=tapped ECO_DEF_IN=$(ECO_DIR)/connected.def ECO_DEF_OUT=$@ \
	    $(ECO_RUN) eco/route_changed.tcl > $(ECO_DIR)/logs/route_tapped.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/route_tapped.log; exit 1; }

$(ECO_DIR)/partial.def: $(ECO_DIR)/connected.def $(ECO_DIR)/routed_tapped.def eco/splice_routes.py
	python3 -B eco/splice_routes.py $(ECO_DIR)/connected.def $(ECO_DIR)/routed_tapped.def \
	    $(ECO_DIR)/changed_nets.txt --kind tapped -o $@

$(ECO_DIR)/routed_anew.def: $(ECO_DIR)/partial.def eco/route_changed.tcl
	ECO_PASS=rerouted ECO_DEF_IN=$(ECO_DIR)/partial.def ECO_DEF_OUT=$@ \
	    $(ECO_RUN) eco/route_changed.tcl > $(ECO_DIR)/logs/route_anew.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/route_anew.log; exit 1; }

$(ECO_DIR)/spliced.def: $(ECO_DIR)/partial.def $(ECO_DIR)/routed_anew.def eco/splice_routes.py
	python3 -B eco/splice_routes.py $(ECO_DIR)/partial.def $(ECO_DIR)/routed_anew.def \
	    $(ECO_DIR)/changed_nets.txt --kind rerouted -o $@

$(ECO_DIR)/final.odb $(ECO_FINAL_DEF) $(ECO_DIR)/final.v &: $(ECO_DIR)/spliced.def eco/finish_eco.tcl
	$(ECO_RUN) eco/finish_eco.tcl > $(ECO_DIR)/logs/finish_eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/finish_eco.log; exit 1; }
	@grep -E '^ECO checks:' $(ECO_DIR)/logs/finish_eco.log

# Wires of the change against the start
.PHONY: check-eco-wires check-eco-wires-fail-case
check-eco-wires: $(ECO_FINAL_DEF)
	python3 -B eco/check_wires.py $(TOP_FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_DIR)/changed_nets.txt \
	    --held $(ECO_HELD_LAYERS)
check-eco-wires-fail-case: $(ECO_FINAL_DEF)
	python3 -B tests/cases/eco_wire_faults.py $(ECO_FINAL_DEF) $(ECO_DIR)/changed_nets.txt \
	    -o $(ECO_DIR)/wire_faults.def
	@if python3 -B eco/check_wires.py $(TOP_FINAL_DEF) $(ECO_DIR)/wire_faults.def \
	        $(ECO_DIR)/changed_nets.txt --held $(ECO_HELD_LAYERS) > $(ECO_DIR)/wire_faults.log; then \
	    cat $(ECO_DIR)/wire_faults.log; echo "FAIL: the wire check passed three planted faults"; exit 1; \
	 fi; \
	 for fault in 'changed but is not a changed net' 'lost' 'on a held layer'; do \
	    grep -q "$$fault" $(ECO_DIR)/wire_faults.log \
	        || { cat $(ECO_DIR)/wire_faults.log; echo "FAIL: not reported: $$fault"; exit 1; }; \
	 done
	@echo "the wire check fails on each of the three planted faults"

ECO_HELD_LAYERS := TopVia1 TopMetal1 TopVia2 TopMetal2

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(CHANNEL_FINAL_GDS) $(TOP_FLOW)/gds.py
	klayout -b -r $(TOP_FLOW)/gds.py \
	    -rd def_file=$(ECO_FINAL_DEF) -rd out_file=$@ -rd top_cell=$(TOP_top) \
	    -rd lyt_file=$(KLAYOUT_TECH)/sg13g2.lyt -rd map_file=$(KLAYOUT_TECH)/sg13g2.map \
	    -rd "lef_files=$(TOP_LEFS)" -rd "gds_files=$(TOP_GDS_CELLS)" \
	    -rd "block_files=$(CHANNEL_FINAL_GDS)" \
	    > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

.PHONY: eco-layout eco-gds eco-final
eco-layout: $(ECO_FINAL_DEF)
eco-gds: $(ECO_FINAL_GDS)
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# ============================================================================
# Spare list of the changed top
# ============================================================================
# The spares that the map uses lose the tie pins that it connects; every
# other listed cell and pin stays as in release 1.1.
ECO_SPARE_LIST := $(ECO_DIR)/spares.txt
ECO_SPARE_ENV   = SPARE_LEVEL=top SPARE_LIST=$(ECO_SPARE_LIST) $(TOP_ENV)

$(ECO_SPARE_LIST): $(TOP_DIR)/spares.txt $(ECO_MAP) eco/spare_list.py
	@mkdir -p $(@D)
	python3 -B eco/spare_list.py $(TOP_DIR)/spares.txt $(ECO_MAP) -o $@ > $(ECO_DIR)/spares_used.txt
	@cut -c1-100 $(ECO_DIR)/spares_used.txt

.PHONY: check-spares-eco check-spares-eco-fail-cases
check-spares-eco: $(ECO_FINAL_DEF) $(ECO_SPARE_LIST) flow/check_spares.tcl
	SPARE_DEF=$(ECO_FINAL_DEF) $(ECO_SPARE_ENV) $(PNR_RUN) flow/check_spares.tcl

check-spares-eco-fail-cases: $(ECO_FINAL_DEF) $(ECO_SPARE_LIST) flow/check_spares.tcl tests/cases/spare_faults.tcl
	@mkdir -p $(ECO_DIR)/spare_faults
	SPARE_LEVEL=top SPARE_DEF=$(ECO_FINAL_DEF) FAULT_DIR=$(ECO_DIR)/spare_faults \
	    $(TOP_ENV) $(PNR_RUN) tests/cases/spare_faults.tcl > $(ECO_DIR)/spare_faults/plant.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/spare_faults/plant.log; exit 1; }
	@for fault in $(SPARE_FAULTS); do \
	    if SPARE_DEF=$(ECO_DIR)/spare_faults/$$fault.def $(ECO_SPARE_ENV) \
	           $(PNR_RUN) flow/check_spares.tcl > $(ECO_DIR)/spare_faults/$$fault.log 2>&1; then \
	        echo "FAIL: the spare check passed the changed top with a spare $$fault"; exit 1; \
	    fi; \
	    echo "spare check fails as it should on a spare $$fault: $$(grep -m1 '^FAIL' $(ECO_DIR)/spare_faults/$$fault.log)"; \
	done

# ============================================================================
# Hand-off views
# ============================================================================
# The top's views are written again from the changed top into a folder of
# their own; the partition's are those of release 1.1, written again from its
# unchanged layout.
ECO_HANDOFF    := HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_TOP_LAYOUT=$(ECO_DIR) \
                  HANDOFF_TOP_GDS=$(ECO_FINAL_GDS)

.PHONY: eco-handoff check-eco-handoff
eco-handoff: $(ECO_DIR)/final.odb $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory $(ECO_HANDOFF) handoff
check-eco-handoff: eco-handoff
	$(MAKE) --no-print-directory $(ECO_HANDOFF) check-handoff

# ============================================================================
# Picture
# ============================================================================
# The changed nets' wires in yellow and the spares used in red, each at least
# three pixels across
ECO_MARK_AWK   := '{ cx = ($$2 + $$4) / 2; cy = ($$3 + $$5) / 2; \
                     half_x = ($$4 - $$2) / 2 < 1.5 ? 1.5 : ($$4 - $$2) / 2; \
                     half_y = ($$5 - $$3) / 2 < 1.5 ? 1.5 : ($$5 - $$3) / 2; \
                     printf "fill %s rectangle %d,%d %d,%d\n", \
                         ($$1 == "spare" ? "red" : "yellow"), cx - half_x, cy - half_y, cx + half_x, cy + half_y }'

$(ECO_DIR)/eco.png: $(ECO_FINAL_DEF) $(ECO_SPARE_LIST) eco/eco_picture.tcl eco/wire_marks.py
	$(TOP_ENV) PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(ECO_DIR)/eco_full.png \
	    PICTURE_MARKS=$(ECO_DIR)/eco_marks.txt ECO_SPARES=$(ECO_DIR)/spares_used.txt \
	    QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads $(THREADS) eco/eco_picture.tcl \
	    > $(ECO_DIR)/logs/eco_picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_picture.log; exit 1; }
	python3 -B eco/wire_marks.py $(ECO_FINAL_DEF) $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/eco_marks.txt
	grep -v '^frame' $(ECO_DIR)/eco_marks.txt | awk $(ECO_MARK_AWK) | sort -u | sort -k2,2r -s \
	    > $(ECO_DIR)/eco_marks.mvg
	magick $(ECO_DIR)/eco_full.png -draw "$$(cat $(ECO_DIR)/eco_marks.mvg)" -colors 16 $@

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco.png

# ============================================================================
# Masks changed
# ============================================================================
# The GDS of the change against release 1.1, layer by layer: nothing below
# Metal1 and nothing on the held layers may differ.
ECO_GDS_REPORT := $(ECO_DIR)/gds_layers.txt

.PHONY: check-eco-gds-layers
check-eco-gds-layers: $(ECO_FINAL_GDS) $(TOP_FINAL_GDS)
	$(MAKE) --no-print-directory check-gds-layers GDS_BEFORE=$(TOP_FINAL_GDS) GDS_AFTER=$(ECO_FINAL_GDS) \
	    GDS_HELD="$(ECO_HELD_LAYERS)" GDS_REPORT=$(ECO_GDS_REPORT)

# The change's own checks
.PHONY: check-eco
check-eco: check-eco-map check-eco-wires check-eco-wires-fail-case check-spares-eco \
           check-spares-eco-fail-cases check-eco-gds-layers

# ============================================================================
# Sign-off of the change
# ============================================================================
# The changed top after the release 1.1 top, whose layout is the start of
# its [frozen] table and whose partition run its levels check reads.
.PHONY: signoff-eco
signoff-eco: signoff-top $(ECO_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FAULT_CORE)
	$(SIGNOFF) run signoff/rte_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Groups of the change's configuration in CI, on the patched copy
.PHONY: signoff-checks-eco signoff-mutants-eco
signoff-checks-eco: $(ECO_SRC)/applied $(ECO_FAULT_CORE)
	$(SIGNOFF) run signoff/rte_top_eco.toml -j $(SIGNOFF_JOBS) --only $(GROUPS_checks) \
	    --out $(BUILD)/signoff/rte_top_eco.checks
signoff-mutants-eco: $(ECO_SRC)/applied $(ECO_FAULT_CORE)
	$(SIGNOFF) run signoff/rte_top_eco.toml -j $(SIGNOFF_JOBS) --only $(GROUPS_mutants) \
	    --out $(BUILD)/signoff/rte_top_eco.mutants
