# Metal-only trial of release 1.1's change

# Release 1.1's patch is made again on release 1.0's partition layouts that
# carry the spare cells (variant mo0), with spares alone: the patch's new
# gates are mapped onto the spare kinds, each gate takes the nearest free
# spare of its kind, and only metal and vias change (variant mo).
MO_VARIANT = mo
MO_START = mo0
mo_results = $(PD_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(MO_VARIANT)
mo_start = $(PD_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(MO_START)
mo_work = $(PD_BUILD)/$(1)/trial
MO_LIB = $(firstword $(SYNTH_LIBS))
MO_LEF = $(PD_KIT)/lef/sg13g2_stdcell.lef
MO_SPARES = $(PD_ROOT)/scripts/eco_spares.py

# The trial on one partition: $(1) level.
define mo_partition
# the patch's new gates as a cone of Liberty functions, mapped onto the spares
$(call mo_work,$(1))/spare_cone.v: $(R11_BUILD)/$(1)/patch.tcl $(MO_SPARES)
	mkdir -p $$(@D)
	python3 $(MO_SPARES) cone --patch $$< --lib $(MO_LIB) --verilog $$@ \
	  --ports $$(@D)/spare_cone.json --dont-use $$(@D)/spare_cone.dont_use

$(call mo_work,$(1))/spare_mapped.v: $(call mo_work,$(1))/spare_cone.v
	$$(call spare_map,$$<,spare_cone,$$(@D)/spare_cone.dont_use,$$@)

# each mapped gate on the nearest free spare of its kind in the start
$(call mo_work,$(1))/spares.tcl: $(call mo_work,$(1))/spare_mapped.v $(call mo_start,$(1))/6_final.odb
	python3 $(MO_SPARES) assign --patch $(R11_BUILD)/$(1)/patch.tcl --mapped $$< \
	  --ports $$(@D)/spare_cone.json --lib $(MO_LIB) --def $(call mo_start,$(1))/6_final.def \
	  --lef $(MO_LEF) --tcl $$@ --summary $$(@D)/spares.txt

$(call mo_results,$(1))/6_0_start.odb: $(call mo_start,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(call mo_start,$(1))/6_final.sdc $$(@D)/6_0_start.sdc
	cp $(call mo_start,$(1))/6_final.sdc $$(@D)/5_route.sdc
	cp $$< $$@

$(PD_BUILD)/$(1)/stamps/$(MO_VARIANT)_6_1_fill: $(call mo_results,$(1))/6_0_start.odb \
  $(call mo_work,$(1))/spares.tcl $(PD_BUILD)/$(1)/$(MO_START)_parasitics/parasitics/slow_1p08V_125C.spef FORCE
	@$(PD_STAMP) $$@ "$(MO_VARIANT)_6_1_fill" $(call mo_results,$(1))/6_0_start.odb \
	  $(call mo_work,$(1))/spares.tcl $(PD_BUILD)/$(1)/$(MO_START)_parasitics/parasitics/slow_1p08V_125C.spef \
	  $(PD_FLOW)/eco_metal.tcl $(PD_FLOW)/eco_lib.tcl $$(pd_route_$(1)) $(LAYOUT_SETTINGS)

$(call mo_results,$(1))/6_1_fill.odb: $(PD_BUILD)/$(1)/stamps/$(MO_VARIANT)_6_1_fill
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/eco_metal.tcl RUN_LOG_NAME_STEM=6_mo \
	  FLOW_VARIANT=$(MO_VARIANT) ECO_PATCH=$(call mo_work,$(1))/spares.tcl \
	  ECO_PARASITICS=$(PD_BUILD)/$(1)/$(MO_START)_parasitics/parasitics)

$(call mo_results,$(1))/6_final.odb: $(call mo_results,$(1))/6_1_fill.odb
	$$(call pd_orfs,$(1),do-6_final.sdc do-6_report FLOW_VARIANT=$(MO_VARIANT))

$(call mo_results,$(1))/6_final.gds: $(call mo_results,$(1))/6_final.odb
	$$(call pd_orfs,$(1),do-gds FLOW_VARIANT=$(MO_VARIANT))

# shapes changed per layer, for the record
$(call mo_work,$(1))/layer_changes.txt: $(call mo_results,$(1))/6_final.odb $(PD_ROOT)/scripts/layer_changes.py
	python3 $(PD_ROOT)/scripts/layer_changes.py --lef $(PD_KIT)/lef/sg13g2_tech.lef \
	  --before $(call mo_start,$(1))/6_final.def --after $(call mo_results,$(1))/6_final.def --out $$@

.PHONY: trial-$(subst /,-,$(1))
trial-$(subst /,-,$(1)): $(call mo_results,$(1))/6_final.gds $(call mo_work,$(1))/layer_changes.txt
endef

$(eval $(call mo_partition,crew_core))
$(eval $(call mo_partition,$(revb_core)))

.PHONY: trial-layouts
trial-layouts: trial-crew_core trial-$(subst /,-,$(revb_core))
