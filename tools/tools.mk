# ============================================================================
# tools.mk   Tool commands, options and threads of the flow
# ============================================================================
# The only place that names the synthesis, layout and equivalence tools.
# The project Makefile calls the recipes below by their function.

THREADS        := 8

SYNTH_EXE      := gatesyn
PNR_EXE        := $(shell command -v laypnr)
EQUIV_EXE      := eqcheck

# ----------------------------------------------------------------------------
# Synthesis: $(call synthesize,TOP,SOURCES,SDC,NETLIST,REPORTS,STAGES)
# ----------------------------------------------------------------------------
define synthesize
mkdir -p $(5)
SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(4).tmp \
SYNTH_REPORTS=$(5) SYNTH_STAGES=$(6) SYNTH_THREADS=$(THREADS) \
SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_BARRED)" \
  $(SYNTH_EXE) tools/synth.tcl > $(5)/synth.log 2>&1 || (tail -20 $(5)/synth.log; exit 1)
mv $(4).tmp $(4)
endef

# ----------------------------------------------------------------------------
# Layout: the open flow's make with the layout tool in place of its own
# ----------------------------------------------------------------------------
# One job: the flow's stages named on one command line must run in order,
# also when a parallel make calls it.
FLOW_MAKE       = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
                  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
                  DONT_USE_CELLS="$(LAYOUT_BARRED)"

# ----------------------------------------------------------------------------
# Equivalence of a netlist with scan to its RTL:
# $(call prove,TOP,SOURCES,NETLIST,STAGES,FOLDER)
# ----------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one level below. The scan
# outputs leave the reference and a copy of the netlist.
define prove
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --remove-port $(SCAN_OUT_PORT) \
  -o $(5)/in/reference.v --findings $(5)/in/reference.found $(2) > $(5)/reference.log 2>&1
sed -e '/^module $(1)/,/);/{/^\s*$(SCAN_OUT_PORT),\s*$$/d}' \
    -e 's/^\(\s*\)output \(\[[0-9]*:0\] \)\?$(SCAN_OUT_PORT);/\1wire \2$(SCAN_OUT_PORT);/' $(3) > $(5)/in/netlist.v
cp -r $(4) $(5)/in/stages
sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|g' \
    -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))|' tools/eqcheck/tile.yaml > $(5)/job.yaml
cd "$$(realpath $(5))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" run.log; exit $$status
endef

space          := $(subst ,, )
comma          := ,

# ----------------------------------------------------------------------------
# Constraints that match nothing: the timer's 'not found' and 'does nothing'
# warnings in the logs of the steps that read the SDC
# ----------------------------------------------------------------------------
unmatched_constraints = if grep -hE '\[WARNING STA-0(36[0-9]|471)\]' $(1); then \
  echo "FAIL constraints that match nothing"; exit 1; \
  else echo "ok   constraints_matched in $(words $(1)) logs"; fi
