# ============================================================================
# stages.mk: the project's stages beyond the stock flow
# ============================================================================

# These run inside the stock flow's make, so that they see its libraries,
# folders and commands. The placed database is the one after timing repair.

PLACED_ODB   = $(RESULTS_DIR)/3_6_place_repair_timing.odb
FINAL_ODB    = $(RESULTS_DIR)/6_final.odb
VIEW_CORNERS = slow fast typ
IMAGE_STAGE ?= placed

.PHONY: do-placed-def do-image do-views do-placed-report do-final-files do-routed-report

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
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(HANDOFF_DIR)/$(if $(filter placed,$(IMAGE_STAGE)),placed,final).def \
	  IMAGE_HIGHLIGHT=$(if $(filter spares,$(IMAGE_STAGE)),spare_*) \
	  IMAGE_FILE=$(IMAGES_DIR)/$(DESIGN_NAME)_$(IMAGE_STAGE).png \
	  $(VIEWER_EXE) -no_init -no_splash -gui $(FLOW_COMMON_DIR)/image.tcl > $(LOG_DIR)/image_$(IMAGE_STAGE).log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/image_$(IMAGE_STAGE).log; exit 1; }
	test -s $(IMAGES_DIR)/$(DESIGN_NAME)_$(IMAGE_STAGE).png

# ---------------------------------------------------------------- hand-off files
# The routed level's files under build/<level>/results. The kit has one set
# of extraction rules, so one SPEF serves every corner.
do-final-files:
	mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS_DIR)/6_final.def $(HANDOFF_DIR)/final.def
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/final.gds
	cp $(RESULTS_DIR)/6_final.v $(HANDOFF_DIR)/final.v
	cp $(RESULTS_DIR)/6_final.spef $(HANDOFF_DIR)/final.spef
	cp $(RESULTS_DIR)/6_final.sdc $(HANDOFF_DIR)/final.sdc
	for corner in $(VIEW_CORNERS); do ln -sfn final.spef $(HANDOFF_DIR)/final_$$corner.spef; done

# ---------------------------------------------------------------- routing ECO
ROUTE_ECO_ROUNDS ?= 3
export ROUTE_ECO_ROUNDS

.PHONY: do-route-eco
do-route-eco:
	mkdir -p $(LOG_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/route_eco.tcl > $(LOG_DIR)/5_2_route_eco.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/5_2_route_eco.log; exit 1; }
	grep 'route eco:' $(LOG_DIR)/5_2_route_eco.log

# ---------------------------------------------------------------- timing ECO
# The partitions' port register latencies come from their views folders
.PHONY: do-timing-eco
do-timing-eco:
	mkdir -p $(LOG_DIR)
	PARTITION_VIEWS_DIR=$(PARTITION_BUILD_DIR) \
	  $(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/timing_eco.tcl > $(LOG_DIR)/5_2_timing_eco.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/5_2_timing_eco.log; exit 1; }
	grep -E '(clock|hold) eco:' $(LOG_DIR)/5_2_timing_eco.log

# ---------------------------------------------------------------- slack ECO
.PHONY: do-slack-eco
do-slack-eco:
	mkdir -p $(LOG_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/slack_eco.tcl > $(LOG_DIR)/5_2_slack_eco.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/5_2_slack_eco.log; exit 1; }
	grep 'slack eco:' $(LOG_DIR)/5_2_slack_eco.log

# ---------------------------------------------------------------- routed report
do-routed-report:
	mkdir -p $(LEVEL_REPORTS_DIR) $(LOG_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/route_report.tcl > $(LOG_DIR)/routed_report.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/routed_report.log; exit 1; }
	sed -n '/^die /,$$p' $(LOG_DIR)/routed_report.log > $(LEVEL_REPORTS_DIR)/routed.txt
	grep -q 'setup WNS' $(LEVEL_REPORTS_DIR)/routed.txt

# ---------------------------------------------------------------- partition views
# Each corner's Liberty is written by a tool run of its own, from the
# constraints without their driving cells, which would otherwise count in
# every arc of the model. The views come from the routed database and its
# extracted parasitics. A view passes to the views folder only when it
# differs, so that an unchanged partition leaves the top as it is.
# The port register latency is taken with the clock port driven as the
# level's constraints drive it (flow/common/views.tcl)
VIEW_LATENCY_SDC = $(SDC_FILE)

do-views:
	mkdir -p $(VIEWS_DIR) $(LOG_DIR) $(OBJECTS_DIR)/views
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_FILE) > $(OBJECTS_DIR)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in \
	    slow) libs='$(SLOW_LIB_FILES)' ;; \
	    fast) libs='$(FAST_LIB_FILES)' ;; \
	    typ)  libs='$(TYP_LIB_FILES)' ;; \
	  esac; \
	  VIEWS_DIR=$(OBJECTS_DIR)/views VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" VIEW_LATENCY_SDC=$(VIEW_LATENCY_SDC) ODB_FILE=$(FINAL_ODB) VIEW_SPEF_FILE=$(RESULTS_DIR)/6_final.spef VIEW_SDC_FILE=$(OBJECTS_DIR)/views.sdc \
	    $(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	  test -s $(OBJECTS_DIR)/views/$(DESIGN_NAME)_$$corner.lib || exit 1; \
	done
	test -s $(OBJECTS_DIR)/views/$(DESIGN_NAME).lef
	for view in $(OBJECTS_DIR)/views/*; do \
	  cmp -s $$view $(VIEWS_DIR)/$$(basename $$view) || cp $$view $(VIEWS_DIR)/; \
	done

# ---------------------------------------------------------------- placed report
do-placed-report:
	mkdir -p $(LEVEL_REPORTS_DIR) $(LOG_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/report.tcl > $(LOG_DIR)/placed_report.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/placed_report.log; exit 1; }
	sed -n '/^die /,$$p' $(LOG_DIR)/placed_report.log > $(LEVEL_REPORTS_DIR)/placed.txt
	grep -q 'setup WNS' $(LEVEL_REPORTS_DIR)/placed.txt

# ---------------------------------------------------------------- any script
# Runs RUN_SCRIPT with the flow's libraries and folders, for analysis
.PHONY: do-script
do-script:
	$(OPENROAD_CMD) $(RUN_SCRIPT)
