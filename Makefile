# ============================================================================
# Makefile: build, test and sign-off of Miramichi-FTE
# ============================================================================

SHELL  := /bin/bash
LEVELS := fte_slice fte_front fte

.DEFAULT_GOAL := help

include flow/flow.mk
-include flow/handoff.mk
-include flow/change.mk
-include model/model.mk
include $(wildcard tests/*.mk)

PYTHON ?= python3

# ---------------------------------------------------------------- help
.PHONY: help
help:
	@echo "make test            checks that CI runs (reference model, bench, flow to placement, early sign-off)"
	@echo "make ref-test        reference model tests"
	@echo "make vectors         regenerate the bench's vector files from the reference model"
	@echo "make bench           the sign-off bench check of every level"
	@echo "make place           every level through placement"
	@echo "make early           the early sign-off check on every placed level"
	@echo "make floorplan-check the floorplan and scan targets on every placed level"
	@echo "make model           the protocol models (outside CI)"
	@echo "make route           every level through routing, GDS and views"
	@echo "make route-check     the routed databases against the CI bars"
	@echo "make eq              equivalence of every level's routed netlist with its RTL"
	@echo "make scan-check      a shift through every scan chain of every level"
	@echo "make four-state      the four-state reset simulation"
	@echo "make own-checks      flat timing, port skew, SLVT share, utilization and IR drop"
	@echo "make handoff         hand-off views of every routed level (GDS, LEF, Liberty, netlist, SPEF, SDC, DEF, database)"
	@echo "make change CHANGE=N a metal-only change from tests/cases/change_N.txt (with REVISION=final)"
	@echo "make timing-triage   the logic of every level short of a spare gate's setup reserve"
	@echo "make signoff         both revisions, every level to GDS and the whole sign-off (outside CI)"
	@echo "REVISION=final       any target above for the owner revocation revision (default base)"

# ---------------------------------------------------------------- reference model
.PHONY: ref-test vectors vectors-check
ref-test: sources
	cd $(SOURCE_DIR) && $(PYTHON) -m pytest -q ref/tests

vectors:
	$(PYTHON) tests/cases/generate.py

# The committed vectors must be what the generator gives today
vectors-check: sources
	cd $(SOURCE_DIR) && $(PYTHON) tests/cases/generate.py --check

# ---------------------------------------------------------------- sign-off checks on the sources
# Coverage counts from RTL freeze on
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: bench $(addprefix bench-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%: sources
	signoff run signoff/$*$(SIGNOFF_SUFFIX).toml --only $(BENCH_CHECKS) --out build/signoff/bench_$*$(SIGNOFF_SUFFIX)

# ---------------------------------------------------------------- flow through placement
# The top places against the partitions' placed views
$(fte_stamp): $(BUILD_DIR)/fte_slice/views/fte_slice.lef $(BUILD_DIR)/fte_front/views/fte_front.lef

.PHONY: place early floorplan-check floorplan-check-faults
place: def-fte_slice views-fte_slice image-fte_slice report-fte_slice \
       def-fte_front views-fte_front image-fte_front report-fte_front \
       def-fte image-fte report-fte

early: $(addprefix early-,$(LEVELS))

.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: def-%
	signoff run signoff/$*$(SIGNOFF_SUFFIX).toml --early $(BUILD_DIR)/$*/results/placed.def --out build/signoff/early_$*$(SIGNOFF_SUFFIX)

floorplan-check: $(addprefix floorplan-check-,$(LEVELS)) floorplan-check-faults

.PHONY: $(addprefix floorplan-check-,$(LEVELS))
$(addprefix floorplan-check-,$(LEVELS)): floorplan-check-%: def-%
	FTE_BUILD_DIR=$(BUILD_DIR) $(PYTHON) tests/scripts/check_floorplan.py --level $* --revision $(REVISION) --def $(BUILD_DIR)/$*/results/placed.def

# Each spoiled copy of a placed level must fail the check
FLOORPLAN_FAULTS = fte_slice:pin-edge fte_slice:pin-layer fte_slice:macro-turn fte_slice:keep-out \
                   fte_slice:chain fte_slice:utilization fte:channel

floorplan-check-faults: def-fte_slice def-fte
	for fault in $(FLOORPLAN_FAULTS); do \
	  level=$${fault%%:*}; \
	  if FTE_BUILD_DIR=$(BUILD_DIR) $(PYTHON) tests/scripts/check_floorplan.py --level $$level --revision $(REVISION) --def $(BUILD_DIR)/$$level/results/placed.def \
	       --mutate $${fault#*:} > $(BUILD_DIR)/floorplan_fault.log 2>&1; then \
	    echo "floorplan check passed a spoiled $$level ($${fault#*:})"; exit 1; \
	  fi; \
	  echo "floorplan check fails a spoiled $$level as it must ($${fault#*:})"; \
	done

# ---------------------------------------------------------------- routing
# The partitions route side by side, then the top on their views
.PHONY: route route-partitions route-check route-check-faults $(addprefix route-check-,$(LEVELS))
route-partitions:
	$(MAKE) -j2 final-fte_slice final-fte_front
	$(MAKE) -j2 views-fte_slice views-fte_front routed-image-fte_slice routed-image-fte_front \
	  spares-image-fte_slice spares-image-fte_front

route: route-partitions
	$(MAKE) final-fte routed-image-fte spares-image-fte

route-check: $(addprefix route-check-,$(LEVELS)) route-check-faults

$(addprefix route-check-,$(LEVELS)): route-check-%: final-%
	$(PYTHON) tests/scripts/check_routed.py --level $* --report $(BUILD_DIR)/$*/reports/routed.txt \
	  --log $(BUILD_DIR)/$*/orfs/logs/asap7/$*/base/routed_report.log

# A spoiled copy of the slice's routed report, with one router fault, and one
# of the top's, with an untimed endpoint that no constraint names, must fail
route-check-faults: final-fte_slice final-fte
	sed 's/^router DRC violations 0$$/router DRC violations 1/' $(BUILD_DIR)/fte_slice/reports/routed.txt > $(BUILD_DIR)/route_fault.txt
	if $(PYTHON) tests/scripts/check_routed.py --level fte_slice --report $(BUILD_DIR)/route_fault.txt \
	     --log $(BUILD_DIR)/fte_slice/orfs/logs/asap7/fte_slice/base/routed_report.log > $(BUILD_DIR)/route_fault.log 2>&1; then \
	  echo "routed check passed a spoiled report"; exit 1; \
	fi
	echo "routed check fails a spoiled report as it must"
	awk '/^Warning: There are [0-9]+ unconstrained endpoints\.$$/ { $$4 = $$4 + 1; print; print "  u_res_port0.unlisted/D"; next } { print }' \
	  $(BUILD_DIR)/fte/reports/routed.txt > $(BUILD_DIR)/route_fault_top.txt
	if $(PYTHON) tests/scripts/check_routed.py --level fte --report $(BUILD_DIR)/route_fault_top.txt \
	     --log $(BUILD_DIR)/fte/orfs/logs/asap7/fte/base/routed_report.log > $(BUILD_DIR)/route_fault_top.log 2>&1; then \
	  echo "routed check passed an unconstrained endpoint that no constraint names"; exit 1; \
	fi
	echo "routed check fails an endpoint that no constraint names, as it must"

# ---------------------------------------------------------------- CI
# The source checks of both revisions, and the layout path of the owner
# revocation revision, whose flow is the base's
RTL_TESTS    = ref-test vectors-check bench four-state four-state-faults gate-check gate-check-faults
LAYOUT_TESTS = place early floorplan-check route gate-check-netlist route-check change-refusal eq eq-faults scan-check scan-check-faults

.PHONY: test test-base test-final
test: test-base test-final

test-base:
	$(MAKE) --no-print-directory REVISION=base $(RTL_TESTS)

test-final:
	$(MAKE) --no-print-directory REVISION=final $(RTL_TESTS) $(LAYOUT_TESTS)

# ---------------------------------------------------------------- full sign-off, outside CI
# Both revisions from a clean checkout to GDS, the command on every level,
# then the project's own checks. The owner revocation revision comes second,
# because its frozen check compares its layouts with the base's. Every level
# and check runs even when an earlier one fails, and the target fails at the
# end if any did. SIGNOFF_FLAGS passes options to the command, such as
# --release or -j 8.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-base signoff-final signoff-revision
signoff:
	status=0; \
	$(MAKE) --no-print-directory REVISION=base signoff-revision || status=1; \
	$(MAKE) --no-print-directory REVISION=final signoff-revision || status=1; \
	exit $$status

signoff-base:
	$(MAKE) --no-print-directory REVISION=base signoff-revision

signoff-final:
	$(MAKE) --no-print-directory REVISION=base route
	$(MAKE) --no-print-directory REVISION=final signoff-revision

signoff-revision: route
	failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}$(SIGNOFF_SUFFIX).toml $(SIGNOFF_FLAGS) || failed="$$failed $${level}$(SIGNOFF_SUFFIX)"; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory own-checks-faults || failed="$$failed own-checks-faults"; \
	for check in gate-check gate-check-netlist gate-check-faults; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ "$(REVISION)" = final ]; then \
	  $(MAKE) --no-print-directory change-trials || failed="$$failed change-trials"; \
	fi; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off of revision $(REVISION): every level and check passed"
