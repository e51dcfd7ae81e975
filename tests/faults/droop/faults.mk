# The droop path check on a partition whose stall register has been renamed, under constraints that
# put an exception on a stage, and under a setup uncertainty that no stage meets; included at the
# end of scripts/checks.mk

DROOP_FAULTS = tests/faults/droop
DROOP_FAULT_SOURCE ?= $(CHECK_RUN_pic_part)
DROOP_FAULT_RUN = $(FAULT_INPUTS)/droop/part
droop_fault_run = CHECK_STAGE=signoff CHECK_RUN_pic_part=$(DROOP_FAULT_RUN) CHECK_RUN_pic_top=$(CHECK_RUN_pic_top) \
	CHECK_DIR=$(CHECK_DIR)/faults/droop
droop_sdc_run = CHECK_SDC_func=$(DROOP_FAULTS)/$(1).sdc CHECK_DIR=$(CHECK_DIR)/faults/droop_$(1)

check-faults-droop:
	$(PYTHON) $(DROOP_FAULTS)/rename_register.py --run $(DROOP_FAULT_SOURCE) --out $(DROOP_FAULT_RUN)
	$(call expect_fault,$(CHECK_DIR)/faults/droop/droop/ss.log,$(CHECK_DIR)/faults/droop_renamed.log,\
	  FAIL func ss stage 3 \(partition stall registers\) setup: 0 of 4 paths found,$(droop_fault_run))
	$(call expect_fault,$(CHECK_DIR)/faults/droop_multicycle/droop/ss.log,$(CHECK_DIR)/faults/droop_multicycle.log,\
	  ERROR stage 1 \(sensor register\): setup path from u_sensor to .* captured 1666.6 ps after launch,$(call droop_sdc_run,multicycle))
	$(call expect_fault,$(CHECK_DIR)/faults/droop_false_path/droop/ss.log,$(CHECK_DIR)/faults/droop_false_path.log,\
	  ERROR stage 3 \(partition stall registers\): no constrained setup path from u_stall.g_part.1.,$(call droop_sdc_run,false_path))
	$(call expect_fault,$(CHECK_DIR)/faults/droop_uncertainty/droop/ss.log,$(CHECK_DIR)/faults/droop_uncertainty.log,\
	  func ss stage 2 \(distribution registers\) setup: worst slack -[0-9.]+ ps.* FAIL$$,$(call droop_sdc_run,uncertainty))

.PHONY: check-faults-droop
