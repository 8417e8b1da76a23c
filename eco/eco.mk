# Kit-update ECO: the updated kit and the ECO's own checks

ECO_BUILD = build/eco
ECO_KIT = $(ECO_BUILD)/kit
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LIB_NAMES = $(notdir $(SS_LIBS) $(TT_LIBS) $(FF_LIBS))
ECO_LIB_SOURCES = $(foreach name,$(ECO_LIB_NAMES),$(wildcard $(LIB_SOURCE)/$(name) $(LIB_SOURCE)/$(name).gz))
ECO_KIT_FILES = $(addprefix $(ECO_KIT)/,$(ECO_LIB_NAMES) setRC.tcl rcx_patterns.rules)

.PHONY: kit_update eco_checks eco_selftest

kit_update:
	@mkdir -p $(ECO_REPORTS)
	@python3 flow/stage.py --build $(ECO_BUILD) --name kit_update \
	  --inputs flow/kit_update.py flow/cell_report.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(ECO_LIB_SOURCES) \
	  --outputs $(ECO_KIT_FILES) $(ECO_REPORTS)/kit_update.txt -- \
	  sh -c 'python3 flow/kit_update.py --platform $(PLATFORM_DIR) --out $(ECO_KIT) $(ECO_LIB_NAMES) > $(ECO_REPORTS)/kit_update.txt; \
	    status=$$?; cat $(ECO_REPORTS)/kit_update.txt; exit $$status'
	@cat $(ECO_REPORTS)/kit_update.txt

# The ECO's database against the frozen one, with the changed-instance report
eco_checks:
	@mkdir -p $(ECO_REPORTS)
	$(OPENROAD_PYTHON) checks/eco_figures.py all --frozen $(RESULTS)/11_final.odb --eco $(ECO_RESULTS)/eco_final.odb \
	  --causes $(ECO_RESULTS)/eco_causes.tsv --report $(ECO_REPORTS)/changed_instances.txt

eco_selftest:
	python3 checks/eco_selftest.py --work $(ECO_BUILD)/selftest
