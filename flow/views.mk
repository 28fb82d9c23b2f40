# Hand-off views of both revisions

PCE_VIEWS ?= $(PCE_ROOT)/build/views
PCE_VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Final databases, each with its GDS beside it
PCE_BASE_FINAL ?= $(PCE_BUILD)/$(PCE_FILL_RESULTS)/6_final.odb
PCE_TRIM_FINAL ?= $(PCE_ROOT)/build/trim/$(PCE_FILL_RESULTS)/6_final.odb
PCE_BASE_GDS ?= $(patsubst %.odb,%.gds,$(PCE_BASE_FINAL))
PCE_TRIM_GDS ?= $(patsubst %.odb,%.gds,$(PCE_TRIM_FINAL))

# Parasitics, one SPEF a corner from sign-off's extraction of the same database. make signoff can
# pass the parasitics folder of its own run. Without one, each revision gets an extraction of its own.
PCE_BASE_SPEF ?= $(PCE_VIEWS)/extraction/base/parasitics
PCE_TRIM_SPEF ?= $(PCE_VIEWS)/extraction/trim/parasitics
PCE_BASE_EXTRACTION ?= signoff/pce.toml -D flow=$(PCE_BUILD) -D variant=fill
PCE_TRIM_EXTRACTION ?= signoff/pce_trim.toml -D flow=$(PCE_ROOT)/build/trim -D variant=fill -D base=$(PCE_BUILD)

.PHONY: views views-base views-trim views-check views-check-probe views-spef-probe views-update

views: views-base views-trim

views-base: $(PCE_BASE_SPEF)/slow_1p08V_125C.spef
	$(call views_of,base,$(PCE_BASE_FINAL),$(PCE_BASE_GDS),$(PCE_BASE_SPEF))

views-trim: $(PCE_TRIM_SPEF)/slow_1p08V_125C.spef
	$(call views_of,trim,$(PCE_TRIM_FINAL),$(PCE_TRIM_GDS),$(PCE_TRIM_SPEF))

# Run one OpenROAD session with environment $(3) into log $(2) and print its progress lines
views_session = echo "== $(1), log $(2)" && $(3) openroad -exit -no_init -no_splash -threads $(PCE_CORES) \
  $(PCE_ROOT)/flow/$(1).tcl > $(2) 2>&1 && grep '^views:' $(2) || { tail -n 20 $(2); echo "VIEWS FAIL: see $(2)"; false; }

# Write one mode's constraints from revision $(1)
views_sdc = $(call views_session,views_sdc,$(PCE_VIEWS)/$(1)/logs/sdc_$(2).log,PCE_DATABASE=$(PCE_VIEWS)/$(1)/pce.odb \
  PCE_SPEF_DIR=$(PCE_VIEWS)/$(1)/spef PCE_SLOW_LIBS="$(PCE_SLOW_LIBS)" PCE_TYP_LIBS="$(PCE_TYP_LIBS)" \
  PCE_FAST_LIBS="$(PCE_FAST_LIBS)" PCE_MODE=$(2) PCE_SDC=$(PCE_ROOT)/constraints/pce_$(2).sdc \
  PCE_SDC_VIEW=$(PCE_VIEWS)/$(1)/pce_$(2).sdc)

# Write the timing model of revision $(1) at corner $(2) from that corner's libraries $(3)
views_model = $(call views_session,views_model,$(PCE_VIEWS)/$(1)/logs/model_$(2).log,PCE_LIBS="$(3)" \
  PCE_DATABASE=$(PCE_VIEWS)/$(1)/pce.odb PCE_SPEF=$(PCE_VIEWS)/$(1)/spef/$(2).spef \
  PCE_SDC=$(PCE_ROOT)/constraints/pce_func.sdc PCE_CORNER=$(2) PCE_LIBERTY=$(PCE_VIEWS)/$(1)/pce_$(2).lib \
  PCE_VIEW_COMMAND="make views-$(1)")

# Write every view of revision $(1) from database $(2), GDS $(3) and parasitics folder $(4). The
# sessions read copies, so that all views come from the same files.
define views_of
	@echo "== views of the $(1) revision"
	test -s $(2) && test -s $(3)
	rm -rf $(PCE_VIEWS)/$(1)
	mkdir -p $(PCE_VIEWS)/$(1)/logs $(PCE_VIEWS)/$(1)/spef
	cp $(2) $(PCE_VIEWS)/$(1)/pce.odb
	cp $(3) $(PCE_VIEWS)/$(1)/pce.gds
	$(foreach corner,$(PCE_VIEW_CORNERS),cp $(4)/$(corner).spef $(PCE_VIEWS)/$(1)/spef/ &&) true
	@$(call views_session,views_layout,$(PCE_VIEWS)/$(1)/logs/layout.log,PCE_DATABASE=$(PCE_VIEWS)/$(1)/pce.odb \
	  PCE_VIEW_DIR=$(PCE_VIEWS)/$(1) PCE_VIEW_COMMAND="make views-$(1)")
	@$(call views_sdc,$(1),func)
	@$(call views_sdc,$(1),shift)
	@$(call views_model,$(1),slow_1p08V_125C,$(PCE_SLOW_LIBS))
	@$(call views_model,$(1),typ_1p20V_25C,$(PCE_TYP_LIBS))
	@$(call views_model,$(1),fast_1p32V_m40C,$(PCE_FAST_LIBS))
	$(foreach corner,$(PCE_VIEW_CORNERS),mv $(PCE_VIEWS)/$(1)/spef/$(corner).spef $(PCE_VIEWS)/$(1)/pce_$(corner).spef &&) \
	  rmdir $(PCE_VIEWS)/$(1)/spef
	python3 $(PCE_ROOT)/scripts/views_check.py --built $(PCE_VIEWS)/$(1)
endef

# Extract a final database with sign-off's rules. Only the SPEF files of that run are used.
define views_extract
	rm -rf $(PCE_VIEWS)/extraction/$(1)
	mkdir -p $(PCE_VIEWS)/extraction
	-cd $(PCE_ROOT) && $(or $(SIGNOFF),signoff) run $(2) --only parasitics -j $(PCE_CORES) \
	  --out $(PCE_VIEWS)/extraction/$(1) > $(PCE_VIEWS)/extraction/$(1).log 2>&1
	$(foreach corner,$(PCE_VIEW_CORNERS),test -s $(PCE_VIEWS)/extraction/$(1)/parasitics/$(corner).spef &&) true
endef

$(PCE_VIEWS)/extraction/base/parasitics/slow_1p08V_125C.spef: $(PCE_BASE_FINAL)
	$(call views_extract,base,$(PCE_BASE_EXTRACTION))

$(PCE_VIEWS)/extraction/trim/parasitics/slow_1p08V_125C.spef: $(PCE_TRIM_FINAL)
	$(call views_extract,trim,$(PCE_TRIM_EXTRACTION))

# Check the committed views of both revisions
views-check:
	python3 $(PCE_ROOT)/scripts/views_check.py $(PCE_ROOT)/views/base
	python3 $(PCE_ROOT)/scripts/views_check.py $(PCE_ROOT)/views/trim

# Run the views check on the base views with the slow model in place of the fast one, which it must fail
views-check-probe:
	rm -rf $(PCE_VIEWS)/probe
	mkdir -p $(PCE_VIEWS)/probe
	cp $(PCE_ROOT)/views/base/pce.lef $(PCE_ROOT)/views/base/pce_*.lib $(PCE_VIEWS)/probe/
	cp $(PCE_VIEWS)/probe/pce_slow_1p08V_125C.lib $(PCE_VIEWS)/probe/pce_fast_1p32V_m40C.lib
	python3 $(PCE_ROOT)/scripts/views_check.py $(PCE_VIEWS)/probe > $(PCE_VIEWS)/probe/check.log 2>&1; \
	  status=$$?; cat $(PCE_VIEWS)/probe/check.log; \
	  test $$status -ne 0 && grep -q 'is not faster at each faster corner' $(PCE_VIEWS)/probe/check.log
	@echo "views check probe: pass, the check fails on a fast model that is the slow one"

# Write a base model from the trimmed revision's SPEF, which the model session must refuse
views-spef-probe:
	rm -rf $(PCE_VIEWS)/spef-probe
	mkdir -p $(PCE_VIEWS)/spef-probe
	PCE_LIBS="$(PCE_SLOW_LIBS)" PCE_DATABASE=$(PCE_VIEWS)/base/pce.odb PCE_SPEF=$(PCE_VIEWS)/trim/pce_slow_1p08V_125C.spef \
	  PCE_SDC=$(PCE_ROOT)/constraints/pce_func.sdc PCE_CORNER=slow_1p08V_125C PCE_LIBERTY=$(PCE_VIEWS)/spef-probe/pce.lib \
	  PCE_VIEW_COMMAND=probe openroad -exit -no_init -no_splash -threads $(PCE_CORES) $(PCE_ROOT)/flow/views_model.tcl \
	  > $(PCE_VIEWS)/spef-probe/model.log 2>&1; status=$$?; grep '^VIEWS FAIL' $(PCE_VIEWS)/spef-probe/model.log; \
	  test $$status -ne 0 && grep -q 'without parasitics' $(PCE_VIEWS)/spef-probe/model.log && test ! -e $(PCE_VIEWS)/spef-probe/pce.lib
	@echo "views SPEF probe: pass, the model session refuses a SPEF of another database"

# Copy the abstracts and timing models of both revisions into views/ for commit
views-update:
	$(foreach revision,base trim,mkdir -p $(PCE_ROOT)/views/$(revision) && \
	  cp $(PCE_VIEWS)/$(revision)/pce.lef $(PCE_VIEWS)/$(revision)/pce_*.lib $(PCE_ROOT)/views/$(revision)/ &&) true
