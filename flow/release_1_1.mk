# Release 1.1: a functional ECO on each level of release 1.0

# The 1.1 RTL is rtl/ with the modules of rtl_1_1/ in place of their 1.0
# files. The partition is synthesised from it once, and the difference
# between that netlist and each revision's released partition is patched
# into the released layout (flow/eco_apply.tcl). The tops keep their released
# layouts and take the patched partitions' GDS and views.
R11_BUILD = $(PD_BUILD)/release_1_1
R11_VARIANT = eco1
R11_MODULES = $(notdir $(wildcard $(PD_ROOT)/rtl_1_1/*.sv))
RTL_1_1_FILES = $(foreach file,$(RTL_FILES),$(if $(filter $(notdir $(file)),$(R11_MODULES)),\
  $(PD_ROOT)/rtl_1_1/$(notdir $(file)),$(file)))
r11_results = $(PD_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(R11_VARIANT)
R11_LIBS = $(PD_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(PD_SRAMS),$(PD_SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)

# synthesis of the 1.1 partition, by the same rules in a build of its own
$(R11_BUILD)/crew_core/synth/netlist.v: FORCE
	@$(MAKE) --no-print-directory crew_core-synth PD_BUILD=$(R11_BUILD) RTL_FILES="$(RTL_1_1_FILES)"

$(R11_BUILD)/crew_core/flat.v: $(R11_BUILD)/crew_core/synth/netlist.v $(PD_FLOW)/eco_netlist.tcl
	$(call pd_orfs,crew_core,run RUN_SCRIPT=$(PD_FLOW)/eco_netlist.tcl FLOW_VARIANT=$(R11_VARIANT) \
	  ECO_NETLIST=$< ECO_FLAT=$@)

# The patch and its layout on one revision's partition: $(1) level, $(2)
# sign-off configuration, $(3) folder of sign-off's parasitics of the
# released layout.
define r11_partition
$(R11_BUILD)/$(1)/patch.tcl: $(call pd_results,$(1))/6_final.odb $(R11_BUILD)/crew_core/flat.v \
  $(PD_ROOT)/scripts/eco_patch.py
	mkdir -p $$(@D)
	python3 $(PD_ROOT)/scripts/eco_patch.py --old $(call pd_results,$(1))/6_final.v \
	  --new $(R11_BUILD)/crew_core/flat.v --top crew_core $(addprefix --lib ,$(R11_LIBS)) \
	  --prefix $(R11_VARIANT)_ --hold scan_en=0 --hold test_mode=0 --unread 'scan_out*' \
	  --tcl $$@ --summary $$(@D)/patch.txt

$(call r11_results,$(1))/6_0_start.odb: $(call pd_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(call pd_results,$(1))/6_final.sdc $$(@D)/6_0_start.sdc
	cp $(call pd_results,$(1))/6_final.sdc $$(@D)/5_route.sdc
	cp $$< $$@

$(PD_BUILD)/$(1)/stamps/$(R11_VARIANT)_6_1_fill: $(call r11_results,$(1))/6_0_start.odb \
  $(R11_BUILD)/$(1)/patch.tcl $(3)/slow_1p08V_125C.spef FORCE
	@$(PD_STAMP) $$@ "$(R11_VARIANT)_6_1_fill" $(call r11_results,$(1))/6_0_start.odb \
	  $(R11_BUILD)/$(1)/patch.tcl $(PD_FLOW)/eco_apply.tcl $(PD_FLOW)/eco_lib.tcl $$(pd_route_$(1)) $(LAYOUT_SETTINGS)

$(call r11_results,$(1))/6_1_fill.odb: $(PD_BUILD)/$(1)/stamps/$(R11_VARIANT)_6_1_fill
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco \
	  FLOW_VARIANT=$(R11_VARIANT) ECO_PATCH=$(R11_BUILD)/$(1)/patch.tcl ECO_PARASITICS=$(3))

$(call r11_results,$(1))/6_final.odb: $(call r11_results,$(1))/6_1_fill.odb
	$$(call pd_orfs,$(1),do-6_final.sdc do-6_report FLOW_VARIANT=$(R11_VARIANT))

$(call r11_results,$(1))/6_final.gds: $(call r11_results,$(1))/6_final.odb
	$$(call pd_orfs,$(1),do-gds FLOW_VARIANT=$(R11_VARIANT))

# sign-off's extraction of the patched layout, for its timing views
$(PD_BUILD)/$(1)/$(R11_VARIANT)_view_parasitics/parasitics/slow_1p08V_125C.spef: \
  $(call r11_results,$(1))/6_final.odb
	cd $(PD_ROOT) && taskset -c $(PD_CPUS) signoff run signoff/$(2).toml -D pd=$(PD_BUILD) \
	  -D def=results/ihp-sg13g2/$(1)/$(R11_VARIANT)/6_final.def --only parasitics -j $(PD_THREADS) \
	  --out $(PD_BUILD)/$(1)/$(R11_VARIANT)_view_parasitics

$(call r11_results,$(1))/crew_core_%.lib: $(call r11_results,$(1))/6_final.odb \
  $(PD_BUILD)/$(1)/$(R11_VARIANT)_view_parasitics/parasitics/slow_1p08V_125C.spef \
  $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS)
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/views.tcl FLOW_VARIANT=$(R11_VARIANT) \
	  VIEW_SOURCE=6_final CORNERS=$$* VIEW_PARASITICS=$(PD_BUILD)/$(1)/$(R11_VARIANT)_view_parasitics/parasitics)

$(call r11_results,$(1))/crew_core.lef: $(call r11_results,$(1))/crew_core_slow.lib
$(call r11_results,$(1))/crew_core_fast.lib: $(call r11_results,$(1))/crew_core_slow.lib
$(call r11_results,$(1))/crew_core_typ.lib: $(call r11_results,$(1))/crew_core_fast.lib
endef

$(eval $(call r11_partition,crew_core,crew_core,$(PD_BUILD)/crew_core/view_parasitics/parasitics))
$(eval $(call r11_partition,$(revb_core),crewkerne_b_core,$(PD_BUILD)/$(revb_core)/view_parasitics/parasitics))

# A top keeps its released layout and is streamed again with the patched
# partition: $(1) level, $(2) its partition's level, $(3) how the top's
# settings are told where that partition's views lie.
define r11_top
$(call r11_results,$(1))/6_final.odb: $(call pd_results,$(1))/6_final.gds
	mkdir -p $$(@D) $(PD_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/$(R11_VARIANT)
	cp $(foreach suffix,def v sdc spef,$(call pd_results,$(1))/6_final.$(suffix)) $$(@D)/
	cp $(call pd_results,$(1))/6_final.odb $$@

$(call r11_results,$(1))/6_final.gds: $(call r11_results,$(1))/6_final.odb \
  $(foreach view,6_final.gds crew_core.lef crew_core_slow.lib crew_core_fast.lib crew_core_typ.lib,\
  $(call r11_results,$(2))/$(view))
	$$(call pd_orfs,$(1),do-gds FLOW_VARIANT=$(R11_VARIANT) $(3))
endef

$(eval $(call r11_top,crewkerne,crew_core,PARTITION_VIEWS=$(call r11_results,crew_core)))
$(eval $(call r11_top,$(revb_top),$(revb_core),PARTITION_VARIANT=$(R11_VARIANT)))

.PHONY: release-1.1-layouts
release-1.1-layouts: $(foreach level,crewkerne $(revb_top),$(call r11_results,$(level))/6_final.gds)
