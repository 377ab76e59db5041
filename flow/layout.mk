# ============================================================================
# layout.mk : layout flow of xeng from floorplan to final layout
# ============================================================================

include tools/layout.mk

PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/syn/xeng.v
PNR_SDC     ?= constraints/func.sdc
PNR_SETTINGS ?=
PNR_ENV      = TMPDIR=/tmp LAYOUT_THREADS=$(LAYOUT_THREADS) PNR_BUILD=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) \
               PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS) PNR_SETTINGS=$(PNR_SETTINGS)
PNR_COMMON   = flow/settings.tcl flow/common.tcl $(PNR_HOOKS) $(PNR_SDC) $(PNR_SETTINGS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own .odb
# and .def, so an edit reruns only the stages from the one that changed.
define layout_stage
$(PNR_DIR)/$(1).odb: flow/$(2).tcl $(3) $(PNR_COMMON)
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(PNR_RUN) flow/$(2).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(PNR_NETLIST)))
$(eval $(call layout_stage,2_2_scan_swap,scan_swap,$(PNR_DIR)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_regions,regions,$(PNR_DIR)/2_2_scan_swap.odb))
$(eval $(call layout_stage,2_4_pins,pins,$(PNR_DIR)/2_3_regions.odb))
$(eval $(call layout_stage,2_5_taps,taps,$(PNR_DIR)/2_4_pins.odb))
$(eval $(call layout_stage,2_6_pdn,pdn,$(PNR_DIR)/2_5_taps.odb))
$(eval $(call layout_stage,3_1_slicing,slicing,$(PNR_DIR)/2_6_pdn.odb))
$(eval $(call layout_stage,3_2_global_place,global_place,$(PNR_DIR)/3_1_slicing.odb))
$(eval $(call layout_stage,3_3_scan_stitch,scan_stitch,$(PNR_DIR)/3_2_global_place.odb flow/scan_enable.tcl))
$(eval $(call layout_stage,3_4_spares,spares,$(PNR_DIR)/3_3_scan_stitch.odb))
$(eval $(call layout_stage,3_5_detail_place,detail_place,$(PNR_DIR)/3_4_spares.odb flow/vt_swap.tcl))
$(eval $(call layout_stage,4_1_cts,cts,$(PNR_DIR)/3_5_detail_place.odb flow/scan_restitch.tcl))
$(eval $(call layout_stage,5_1_global_route,global_route,$(PNR_DIR)/4_1_cts.odb flow/vt_swap.tcl))
$(eval $(call layout_stage,5_2_detail_route,detail_route,$(PNR_DIR)/5_1_global_route.odb))
$(eval $(call layout_stage,6_1_fill,fill,$(PNR_DIR)/5_2_detail_route.odb))
$(eval $(call layout_stage,6_2_final,final,$(PNR_DIR)/6_1_fill.odb))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan place cts route final picture routed_picture layout_check layout_clean

floorplan: $(PNR_DIR)/2_6_pdn.odb

place: $(PNR_DIR)/3_5_detail_place.odb

cts: $(PNR_DIR)/4_1_cts.odb

route: $(PNR_DIR)/5_2_detail_route.odb

final: $(PNR_DIR)/6_2_final.odb $(PNR_DIR)/final.gds

picture: $(PNR_DIR)/xeng_placed.png

routed_picture: $(PNR_DIR)/xeng_routed.png

# The layout view draws no picture of its own, so the open viewer reads the
# DEF. Its true-colour image is rewritten with a palette to stay small.
$(PNR_DIR)/xeng_placed.png: flow/picture.tcl flow/png_palette.py $(PNR_DIR)/3_5_detail_place.odb
	PNR_BUILD=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }
	python3 flow/png_palette.py $(PNR_DIR)/xeng_placed_full.png $@

$(PNR_DIR)/xeng_routed.png: flow/picture.tcl flow/png_palette.py $(PNR_DIR)/6_2_final.odb
	PNR_BUILD=$(PNR_DIR) PICTURE_STAGE=6_2_final PICTURE_FILE=$(PNR_DIR)/xeng_routed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/picture_routed.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/picture_routed.log; exit 1; }
	python3 flow/png_palette.py $(PNR_DIR)/xeng_routed_full.png $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The SRAM views of the kit have no layout, so their cells stay empty and
# sign-off takes them as black boxes.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS    = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY    = fake.*

$(PNR_DIR)/final.gds: flow/gds_merge.py $(PNR_DIR)/6_2_final.odb
	klayout -zz -r flow/gds_merge.py -rd top=xeng -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" \
	  > $(PNR_DIR)/logs/gds_merge.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds_merge.log; exit 1; }

layout_check: $(PNR_DIR)/3_5_detail_place.odb
	PNR_BUILD=$(PNR_DIR) openroad -no_init -exit scripts/check_floorplan.tcl

layout_clean:
	rm -f $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.gds $(PNR_DIR)/*.guide $(PNR_DIR)/xeng_pins.tcl $(PNR_DIR)/slicing_sites.tsv
