# Hand-off views of every level

HANDOFF = $(PD_ROOT)/build/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_SIGNOFF = $(PD_ROOT)/build/signoff
HANDOFF_WORK = $(PD_ROOT)/build/handoff_work

# The constraint files name the sign-off run by its folder in the repository
# (build/signoff/LEVEL) and by the commit of the checkout that holds it. Give
# HANDOFF_COMMIT when HANDOFF_SIGNOFF points at a build outside a checkout.
HANDOFF_COMMIT ?=

# The top's abstract and timing views, written like the partition's, one
# corner in a session of its own.
$(call pd_results,crewkerne)/crewkerne_%.lib: $(call pd_results,crewkerne)/6_final.odb \
  $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS)
	$(call pd_orfs,crewkerne,run RUN_SCRIPT=$(PD_FLOW)/views.tcl VIEW_SOURCE=6_final CORNERS=$*)

$(call pd_results,crewkerne)/crewkerne.lef: $(call pd_results,crewkerne)/crewkerne_slow.lib

$(call pd_results,crewkerne_b)/crewkerne_%.lib: $(call pd_results,crewkerne_b)/6_final.odb \
  $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS)
	$(call pd_orfs,crewkerne_b,run RUN_SCRIPT=$(PD_FLOW)/views.tcl VIEW_SOURCE=6_final CORNERS=$*)

# Collect one level's views: $(1) name of the hand-off folder, $(2) layout
# level, $(3) design name, $(4) sign-off configuration name, $(5) folder of
# the partition's timing views (empty for a partition), $(6) revision.
define handoff_level
HANDOFF_SDC_ENV_$(1) = HANDOFF_TOP=$(3) HANDOFF_LAYOUT=$(HANDOFF_SIGNOFF)/$(4) \
  HANDOFF_RUN=build/signoff/$(4) HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
  HANDOFF_PARTITION_VIEWS=$(5) HANDOFF_REVISION="$(6)" HANDOFF_WORK=$(HANDOFF_WORK)/$(1)

.PHONY: handoff-$(1) handoff-sdc-$(1)
handoff-$(1): $(call pd_results,$(2))/6_final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(call pd_results,$(2))/$(3)_$(corner).lib)
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(call pd_results,$(2))/6_final.gds $(HANDOFF)/$(1)/$(3).gds
	cp $(call pd_results,$(2))/6_final.v $(HANDOFF)/$(1)/$(3).v
	cp $(call pd_results,$(2))/$(3).lef $(HANDOFF)/$(1)/$(3).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call pd_results,$(2))/$(3)_$(corner).lib $(HANDOFF)/$(1)/;)
	$(MAKE) --no-print-directory handoff-sdc-$(1)
	cp $(HANDOFF_SIGNOFF)/$(4)/parasitics/*.spef $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum * >SHA256SUMS
	@echo "handoff: $(1) in $(HANDOFF)/$(1)"

# The constraints of each mode and corner are written from the sign-off
# run's final netlist and parasitics as plain SDC, then read back without
# the helper. They need the sign-off run alone, so they can be written again
# from a finished build.
handoff-sdc-$(1):
	test -d $(HANDOFF_SIGNOFF)/$(4)/parasitics || \
	  { echo "handoff: no sign-off extraction of $(4); run make signoff first"; exit 1; }
	mkdir -p $(HANDOFF)/$(1)
	$$(HANDOFF_SDC_ENV_$(1)) $(PD_ROOT)/scripts/handoff_sdc generate $(HANDOFF)/$(1)
	$(MAKE) --no-print-directory check-handoff-sdc-$(1)
endef

$(eval $(call handoff_level,crew_core,crew_core,crew_core,crew_core,,revision A))
$(eval $(call handoff_level,crewkerne,crewkerne,crewkerne,crewkerne,$(call pd_results,crew_core),revision A))
$(eval $(call handoff_level,crewkerne_b_core,crewkerne_b/crew_core,crew_core,crewkerne_b_core,,revision B))
$(eval $(call handoff_level,crewkerne_b,crewkerne_b,crewkerne,crewkerne_b,$(call pd_results,crewkerne_b/crew_core),revision B))

.PHONY: handoff handoff-sdc
handoff: handoff-crew_core handoff-crewkerne handoff-crewkerne_b_core handoff-crewkerne_b handoff-density
handoff-sdc: handoff-sdc-crew_core handoff-sdc-crewkerne handoff-sdc-crewkerne_b_core handoff-sdc-crewkerne_b

# metal density of both revisions' final layouts, partitions merged
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: handoff-density
handoff-density: $(call pd_results,crewkerne)/6_final.gds $(call pd_results,crewkerne_b)/6_final.gds
	mkdir -p $(HANDOFF)
	$(HANDOFF_PYTHON) $(PD_ROOT)/scripts/metal_density.py A=$(word 1,$^) B=$(word 2,$^) \
	  --csv $(HANDOFF)/metal_density.csv
