# ============================================================================
# checks.mk   Simulator commands of the project's own checks
# ============================================================================
# Included by the project Makefile for its own checks. Each recipe runs one
# testbench, keeps the log, and passes only when the simulator exits 0 and
# the testbench printed its PASS line.

SIM_EXE        := poppy
CHECK_THREADS  := 2
SIM_OPTIONS    := --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# The kit's cell models, read in place. Only the RVT flavour has models.
CELL_MODELS    := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# ----------------------------------------------------------------------------
# RTL from the all-unknown start:
# $(call simulate_rtl,FILELIST,TOP,LOG,PLUSARGS,PASS)
# ----------------------------------------------------------------------------
define simulate_rtl
$(SIM_EXE) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(4) > $(3) 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -q "$(5)" $(3); then grep "$(5)" $(3); \
  else tail -25 $(3); echo "FAIL see $(3)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Netlist with the cell models, timing checks and paths off:
# $(call simulate_netlist,FILES,TOP,LOG,PARAMETERS,PLUSARGS,PASS)
# ----------------------------------------------------------------------------
define simulate_netlist
$(if $(CELL_MODELS),,$(error FAIL no cell models under $(FLOW_HOME)))$(SIM_EXE) sim -nospecify $(CELL_MODELS) $(1) --top $(2) $(SIM_OPTIONS) \
  $(foreach parameter,$(4),-G $(parameter)) $(5) > $(3) 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -q "$(6)" $(3); then grep "$(6)" $(3); \
  else tail -25 $(3); echo "FAIL see $(3)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# RTL with kit cells, a run whose verdict a table reads later:
# $(call simulate_verdict,FILELIST,TOP,LOG,PLUSARGS)
# ----------------------------------------------------------------------------
define simulate_verdict
$(SIM_EXE) sim -nospecify -f $(1) --top $(2) $(SIM_OPTIONS) $(4) > $(3) 2>&1; echo "simulator exit $$?" >> $(3)
endef
