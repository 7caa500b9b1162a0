# ============================================================================
# model.mk
# Murphi models of the memory protocol and bank pipe
# ============================================================================

MODEL_DIR   := model/murphi
MODEL_BUILD ?= build/model

.PHONY: model model-faults

model:
	$(MODEL_DIR)/run.sh axi_protocol $(MODEL_BUILD)
	$(MODEL_DIR)/run.sh bank_pipe    $(MODEL_BUILD)

# Each run switches one rule off and must end in an error trace
model-faults:
	$(MODEL_DIR)/run.sh axi_protocol $(MODEL_BUILD) READ_BEFORE_B
	$(MODEL_DIR)/run.sh bank_pipe    $(MODEL_BUILD) NO_PIXEL_STALL
	$(MODEL_DIR)/run.sh bank_pipe    $(MODEL_BUILD) NO_READ_DELAY
