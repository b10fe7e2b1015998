# ============================================================================
# stages.mk: the project's stages beyond the stock flow
# ============================================================================

# These run inside the stock flow's make, so that they see its libraries,
# folders and commands. The placed database is the one after timing repair.

PLACED_ODB = $(RESULTS_DIR)/3_6_place_repair_timing.odb
VIEW_CORNERS = slow fast typ

.PHONY: do-placed-def do-image do-views do-placed-report

# ---------------------------------------------------------------- placed DEF
do-placed-def:
	mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	ODB_FILE=$(PLACED_ODB) DEF_FILE=$(HANDOFF_DIR)/placed.def \
	  $(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/write_def.tcl > $(LOG_DIR)/placed_def.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/placed_def.log; exit 1; }

# ---------------------------------------------------------------- picture
# The picture comes from OpenROAD's own viewer, which reads the DEF, with Qt
# drawing off screen.
VIEWER_EXE ?= openroad

do-image:
	mkdir -p $(IMAGES_DIR) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(HANDOFF_DIR)/placed.def IMAGE_FILE=$(IMAGES_DIR)/$(DESIGN_NAME)_placed.png \
	  $(VIEWER_EXE) -no_init -no_splash -gui $(FLOW_COMMON_DIR)/image.tcl > $(LOG_DIR)/image.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/image.log; exit 1; }
	test -s $(IMAGES_DIR)/$(DESIGN_NAME)_placed.png

# ---------------------------------------------------------------- partition views
# Each corner's Liberty is written by a tool run of its own, from the
# constraints without their driving cells, which would otherwise count in
# every arc of the model.
do-views:
	mkdir -p $(VIEWS_DIR) $(LOG_DIR) $(OBJECTS_DIR)
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_FILE) > $(OBJECTS_DIR)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in \
	    slow) libs='$(SLOW_LIB_FILES)' ;; \
	    fast) libs='$(FAST_LIB_FILES)' ;; \
	    typ)  libs='$(TYP_LIB_FILES)' ;; \
	  esac; \
	  VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" ODB_FILE=$(PLACED_ODB) VIEW_SDC_FILE=$(OBJECTS_DIR)/views.sdc \
	    $(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	  test -s $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib || exit 1; \
	done
	test -s $(VIEWS_DIR)/$(DESIGN_NAME).lef

# ---------------------------------------------------------------- placed report
do-placed-report:
	mkdir -p $(LEVEL_REPORTS_DIR) $(LOG_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/report.tcl > $(LOG_DIR)/placed_report.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/placed_report.log; exit 1; }
	sed -n '/^die /,$$p' $(LOG_DIR)/placed_report.log > $(LEVEL_REPORTS_DIR)/placed.txt
	grep -q 'setup WNS' $(LEVEL_REPORTS_DIR)/placed.txt
