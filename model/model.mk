# Protocol models. Not part of CI: the whole set takes about six minutes on two threads.
MODEL_DIR := $(BUILD)/model
MODEL_RUN := model/run_model.sh

.PHONY: model model-doorbell model-pipeline model-experiments

model: model-doorbell model-pipeline model-experiments

model-doorbell:
	$(MODEL_RUN) model/doorbell.m $(MODEL_DIR) doorbell pass

model-pipeline:
	$(MODEL_RUN) model/pipeline.m $(MODEL_DIR) pipeline pass

# Each rule switched off, and each bound cut by one, must fail with its own error
model-experiments:
	$(MODEL_RUN) model/doorbell.m $(MODEL_DIR) doorbell_grant_before_refetch "no lost doorbell" REFETCH_FIRST=false
	$(MODEL_RUN) model/doorbell.m $(MODEL_DIR) doorbell_watch_unmarked "no lost doorbell" WATCH_MARKS=false
	$(MODEL_RUN) model/doorbell.m $(MODEL_DIR) doorbell_enable_unmarked "no lost doorbell" ENABLE_MARKS=false
	$(MODEL_RUN) model/doorbell.m $(MODEL_DIR) doorbell_bound_23 "queue waited past the step bound" STEP_BOUND=23
	$(MODEL_RUN) model/pipeline.m $(MODEL_DIR) pipeline_empty_scan_skips_turn "two results in one cycle" EMPTY_SCAN_TAKES_TURN=false
	$(MODEL_RUN) model/pipeline.m $(MODEL_DIR) pipeline_cursor_overwrite "queue waited past the cycle bound" CURSOR_COMPARE=false
	$(MODEL_RUN) model/pipeline.m $(MODEL_DIR) pipeline_bound_64 "queue waited past the cycle bound" CYCLE_BOUND=64
