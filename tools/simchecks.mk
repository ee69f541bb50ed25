# ============================================================================
# simchecks.mk : simulator and netlist calls of the simulation checks
# ============================================================================

# Two threads, pinned to two cores
SIMCHECK_CPUS    ?= 0,1
SIMCHECK_THREADS := 2
SIMCHECK_PIN      = taskset -c $(SIMCHECK_CPUS)

# $(call sim_check,LIST,TOP,PARAMETERS,PLUSARGS,LOG): compiles and runs a bench
# in four states, every register from X. The cells' specify blocks are off,
# since their delayed inputs would otherwise hold X. The call exits non-zero
# on an $error, an $fatal or a failed build.
sim_check = $(SIMCHECK_PIN) $(SIM) --threads $(SIMCHECK_THREADS) --seed 1 -nospecify \
    -f $(abspath $(1)) --top $(2) $(addprefix -G ,$(3)) $(4) > $(5) 2>&1

# $(call netlist_from_db,DB,NETLIST,LOG): Verilog of a placed database
define netlist_from_db
	printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl
	$(SIMCHECK_PIN) $(PNR) -exit -no_init -no_splash -threads $(SIMCHECK_THREADS) $(2).tcl \
	    > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Three threads for the flat netlist of the whole block
FLATSIM_CPUS     ?= 0-2
FLATSIM_THREADS  := 3

# $(call flat_sim,LIST,TOP,DEFINES,LOG): runs a bench as sim_check does, with
# the given macros defined
flat_sim = taskset -c $(FLATSIM_CPUS) $(SIM) --threads $(FLATSIM_THREADS) --seed 1 -nospecify \
    -f $(abspath $(1)) --top $(2) $(addprefix -D ,$(3)) > $(4) 2>&1
