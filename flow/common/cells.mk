# ============================================================================
# cells.mk   Library cells, thresholds and scan ports
# ============================================================================

PLATFORM_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
THRESHOLDS       := RVT LVT SLVT

# Slow-corner libraries for synthesis, every threshold
SLOW_LIBERTY     := $(foreach vt,$(THRESHOLDS),\
                    $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(PLATFORM_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(PLATFORM_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Flip-flops that have a scan twin, and the twin; the scan ports
SCAN_FLOP_MAP    := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_ENABLE_PORT := scan_en
SCAN_IN_PORT     := scan_in
SCAN_OUT_PORT    := scan_out

# Barred everywhere: the platform's small cells, flip-flops without a scan
# twin (DFFHQx4, DFFLQx4, the asynchronous one) and latches.
BARRED_CELLS     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# Synthesis also leaves scan flops and clock gates to the RTL and to layout.
SYNTH_BARRED     := $(BARRED_CELLS) SDF* ICG*
LAYOUT_BARRED    := $(BARRED_CELLS) SDFL*

# Cell views of every threshold, for the project's own checks
PLATFORM_LEF     := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
