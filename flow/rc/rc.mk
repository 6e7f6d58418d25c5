# Layer RC of the flow, fitted to the sign-off extraction of both routed levels
# (make -C flow layer-rc after a whole sign-off run of each level)

RC_DIR := $(FLOW)/rc
RC_WORK := $(BUILD)/flow/rc
RC_SIGNOFF := $(BUILD)/signoff
RC_CORNERS := slow typ fast
RC_SCENE_slow := slow_1p08V_125C
RC_SCENE_typ := typ_1p20V_25C
RC_SCENE_fast := fast_1p32V_m40C
RC_SRAM_slow := slow_1p08V_125C
RC_SRAM_typ := typ_1p20V_25C
RC_SRAM_fast := fast_1p32V_m55C
RC_LIB_slow := sg13g2_stdcell_slow_1p08V_125C
RC_LIB_typ := sg13g2_stdcell_typ_1p20V_25C
RC_LIB_fast := sg13g2_stdcell_fast_1p32V_m40C
RC_LIBS = $(PLATFORM_DIR)/lib/$(RC_LIB_$(1)).lib $(foreach m,1024x64 512x32 256x32,$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(RC_SRAM_$(1)).lib) \
  $(BUILD)/flow/epd_slice/abstract/epd_slice_$(1).lib

.PHONY: layer-rc
layer-rc: $(foreach c,$(RC_CORNERS),$(RC_WORK)/epd_slice_$(c).csv $(RC_WORK)/epd_engine_$(c).csv)
	$(PYTHON) $(RC_DIR)/fit_layer_rc.py --out $(COMMON)/layer_rc.tcl \
	  --source "$$(cd $(ROOT) && git log -1 --format='routed epd_slice and epd_engine at %h, sign-off SPEF of each corner')" \
	  $(foreach c,$(RC_CORNERS),--corner $(c) $(RC_WORK)/epd_slice_$(c).csv $(RC_WORK)/epd_engine_$(c).csv)

$(RC_WORK)/%.csv: FORCE
	mkdir -p $(RC_WORK)
	$(eval block := $(firstword $(subst _, ,$(subst epd_,epd-,$*))))
	EPD_ODB=$(RC_SIGNOFF)/$(subst epd-,epd_,$(block))/layout/final.odb \
	  EPD_SPEF=$(RC_SIGNOFF)/$(subst epd-,epd_,$(block))/parasitics/$(RC_SCENE_$(lastword $(subst _, ,$*))).spef \
	  EPD_LIBS="$(call RC_LIBS,$(lastword $(subst _, ,$*)))" EPD_CSV=$@ \
	  openroad -no_init -no_splash -exit $(RC_DIR)/rc_lengths.tcl > $(RC_WORK)/$*.log 2>&1 || { tail $(RC_WORK)/$*.log; exit 1; }
	tail -1 $(RC_WORK)/$*.log
