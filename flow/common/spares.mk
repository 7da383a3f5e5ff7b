# ============================================================================
# spares.mk : the spare cells of both levels, listed from the final databases
# ============================================================================

# Every spare_ cell of a database with its place, whether an ECO has used it,
# and its area and typical leakage. The count must be the planned one unless
# SPARES_PLANNED is given empty, and the cells in use must be those that
# SPARES_USED lists, where it is given. The plans are the clusters and mixes
# of flow/common/spare_cells.tcl at each level.
.PHONY: spares spares-top spares-slice spares-selftest

SPARES_CHECKS         := $(BUILD)/checks/spares
SPARES_TOP_PLANNED    ?= 198
SPARES_SLICE_PLANNED  ?= 88
SPARES_USED           ?=
SPARES_LIBS            = $(subst _SS_,_TT_,$(foreach lib,$(TOP_SLOW_LIBS),$(if $(findstring asap7sc7p5t_,$(lib)),$(lib))))

# SPARES_DB, SPARES_PLANNED and SPARES_REPORT name the database, its count
# and the list
define spare_list
	mkdir -p $(dir $(3))
	SPARES_DB=$(abspath $(1)) SPARES_LIBS="$(SPARES_LIBS)" SPARES_PLANNED="$(2)" \
	  SPARES_USED="$(if $(SPARES_USED),$(abspath $(SPARES_USED)))" \
	  SPARES_REPORT=$(abspath $(3)) \
	  openroad -no_splash -no_init -exit flow/common/spares.tcl > $(3:.txt=.log) 2>&1 \
	  || (tail -20 $(3:.txt=.log); exit 1)
	cat $(3)
endef

spares: spares-top spares-slice

spares-top: $(TOP_BUILD)/6_final.odb
	$(call spare_list,$<,$(SPARES_TOP_PLANNED),$(TOP_BUILD)/reports/spares.txt)

spares-slice: $(SLICE_BUILD)/6_final.odb
	$(call spare_list,$<,$(SPARES_SLICE_PLANNED),$(SLICE_BUILD)/reports/spares.txt)

# The list must fail on the slice's floorplan, which holds no spare cell yet,
# and on the final slice against a wrong count
spares-selftest: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/6_final.odb
	rm -rf $(SPARES_CHECKS)
	mkdir -p $(SPARES_CHECKS)
	! $(MAKE) --no-print-directory spare-list-one SPARE_ONE_DB=$(SLICE_BUILD)/2_floorplan.odb \
	  SPARE_ONE_PLANNED=$(SPARES_SLICE_PLANNED) SPARE_ONE_REPORT=$(SPARES_CHECKS)/floorplan.txt > $(SPARES_CHECKS)/floorplan_run.log 2>&1
	grep -q "no spare cell" $(SPARES_CHECKS)/floorplan.log
	! $(MAKE) --no-print-directory spare-list-one SPARE_ONE_DB=$(SLICE_BUILD)/6_final.odb \
	  SPARE_ONE_PLANNED=1 SPARE_ONE_REPORT=$(SPARES_CHECKS)/count.txt > $(SPARES_CHECKS)/count_run.log 2>&1
	grep -q "against the 1 planned" $(SPARES_CHECKS)/count.log
	@echo "the spare list failed on a database with no spare cell and on a wrong count"

.PHONY: spare-list-one
spare-list-one:
	$(call spare_list,$(SPARE_ONE_DB),$(SPARE_ONE_PLANNED),$(SPARE_ONE_REPORT))
