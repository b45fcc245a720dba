# ----------------------------------------------------------------------------
# analysis.mk  Clock, congestion, stage slack and IR split reports
# ----------------------------------------------------------------------------

# make -f scripts/analysis.mk TARGET, with FLOW_DIR and PLATFORM_COPY set to
# another build when its databases are read. No target here builds or
# writes a flow database.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
include $(ISU_ROOT)/flow/back.mk

.DEFAULT_GOAL := analysis

ANALYSIS_DIR     ?= $(ISU_ROOT)/build/analysis
ANALYSIS_THREADS ?= 4
CLOCK_STAGES     ?= 4_cts
CLOCK_CORNERS    ?= slow fast

# run_analysis SETTINGS,ARGUMENTS: openroad in the stage environment
run_analysis = mkdir -p $(ANALYSIS_DIR)/logs && \
                 $(STAGE_ENV) ANALYSIS_DIR=$(ANALYSIS_DIR) $(1) openroad -no_init -no_splash \
                 -threads $(ANALYSIS_THREADS) $(2)

.PHONY: analysis clock-report congestion-nets stage-slack ir-split power-groups

analysis: clock-report congestion-nets stage-slack

clock-report congestion-nets stage-slack: NUM_CORES = $(ANALYSIS_THREADS)

# ============================================================================
# Reports
# ============================================================================

clock-report:
	set -e; for stage in $(CLOCK_STAGES); do for corner in $(CLOCK_CORNERS); do \
	    $(call run_analysis,CLOCK_ODB=$(FLOW_DIR)/$$stage.odb CLOCK_CORNER=$$corner, \
	        -exit -log $(ANALYSIS_DIR)/logs/clock_$${stage}_$$corner.log scripts/clock_report.tcl); \
	done; done

congestion-nets:
	$(call run_analysis,CONGESTION_ODB=$(FLOW_DIR)/5_1_groute.odb, \
	    -exit -log $(ANALYSIS_DIR)/logs/congestion_nets.log scripts/congestion_nets.tcl)

stage-slack:
	$(call run_analysis,SLACK_THREADS=$(ANALYSIS_THREADS), \
	    -exit -log $(ANALYSIS_DIR)/logs/stage_slack.log scripts/stage_slack.tcl)

# Static drop by segment, from the sign-off run's ir folder (SIGNOFF_DIR)
SIGNOFF_DIR ?= $(ISU_ROOT)/build/signoff/kallavesi_isu

ir-split:
	set -o pipefail; python3 scripts/ir_split.py $(SIGNOFF_DIR)/ir $(ANALYSIS_DIR)/ir_split \
	    | tee $(ANALYSIS_DIR)/ir_split.txt

# Instance power by group, from the sign-off run's power folder
power-groups:
	mkdir -p $(ANALYSIS_DIR)
	set -o pipefail; python3 scripts/power_groups.py $(SIGNOFF_DIR)/power/instances.tsv \
	    | tee $(ANALYSIS_DIR)/power_groups.txt
