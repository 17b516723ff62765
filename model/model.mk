# Murphi models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 240
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODEL_FORWARD_DEPTH ?= 2
MODEL_CLK_EDGES_PER_REG_CYCLE ?= 3
MODEL_CLK_SIDE_RESET_BY_CORE ?= 0
MODEL_ASYNC_REQUEST_CLEAR ?= 0
MODEL_HELD_LOAD_IN_RESET ?= 0
MODEL_CLEAR_FROM_RESET_PIN ?= 0
MODEL_CLEAR_HOLDS_REQUEST_SYNCHRONIZER ?= 1

model_set = $(1)=$(2)

MODEL_SLICE_SETTINGS = \
  $(call model_set,FORWARD_DEPTH,$(MODEL_FORWARD_DEPTH))
MODEL_HANDSHAKE_SETTINGS = \
  $(call model_set,CLK_EDGES_PER_REG_CYCLE,$(MODEL_CLK_EDGES_PER_REG_CYCLE)) \
  $(call model_set,CLK_SIDE_RESET_BY_CORE,$(MODEL_CLK_SIDE_RESET_BY_CORE)) \
  $(call model_set,ASYNC_REQUEST_CLEAR,$(MODEL_ASYNC_REQUEST_CLEAR)) \
  $(call model_set,HELD_LOAD_IN_RESET,$(MODEL_HELD_LOAD_IN_RESET)) \
  $(call model_set,CLEAR_FROM_RESET_PIN,$(MODEL_CLEAR_FROM_RESET_PIN)) \
  $(call model_set,CLEAR_HOLDS_REQUEST_SYNCHRONIZER,$(MODEL_CLEAR_HOLDS_REQUEST_SYNCHRONIZER))

# Write a copy of a model with its constants set, then build the verifier.
# Arguments: run name, model file, NAME=VALUE settings, thread count.
define model_build
	@echo "model $(1): setting $(3)"
	@mkdir -p $(MODEL_BUILD)
	@cp $(2) $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name : .*;$$/  $$name : $$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -qx "  $$name : $$value;" $(MODEL_BUILD)/$(1).m \
	    || { echo "model $(1): no constant $$name in $(2)"; exit 1; }; \
	done
	@echo "model $(1): generating the verifier"
	$(RUMUR) --quiet --threads $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# Run a verifier that must find no error.
define model_pass
	@echo "model $(1): checking"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -A2 "^State Space Explored" $(MODEL_BUILD)/$(1).log | tail -n 1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	    grep -A3 "error trace for\|violated" $(MODEL_BUILD)/$(1).log | head -n 8; \
	    echo "model $(1): FAILED (exit $$status, log $(MODEL_BUILD)/$(1).log)"; exit 1; \
	  fi
	@echo "model $(1): passed"
endef

# Run a verifier that must stop on the given error.
define model_fail
	@echo "model $(1): checking, expecting \"$(2)\""
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -A2 "^State Space Explored" $(MODEL_BUILD)/$(1).log | tail -n 1; \
	  if [ $$status -ne 1 ] || ! grep -q "$(2)" $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): FAILED, the expected error did not appear (exit $$status)"; exit 1; \
	  fi
	@echo "model $(1): failed as expected, trace in $(MODEL_BUILD)/$(1).log"
endef

.PHONY: model model-slice model-handshake model-variants

model: model-slice model-handshake

model-slice:
	$(call model_build,slice,model/slice.m,$(MODEL_SLICE_SETTINGS),$(MODEL_THREADS))
	$(call model_pass,slice)

model-handshake:
	$(call model_build,handshake,model/handshake.m,$(MODEL_HANDSHAKE_SETTINGS),$(MODEL_THREADS))
	$(call model_pass,handshake)

# Variants run on one thread so that each trace is a shortest one.
model-variants:
	$(call model_build,slice-one-forward,model/slice.m,FORWARD_DEPTH=1,1)
	$(call model_fail,slice-one-forward,read-clear returns an update twice)
	$(call model_build,handshake-r3,model/handshake.m,CLK_SIDE_RESET_BY_CORE=1,1)
	$(call model_fail,handshake-r3,request carried out twice)
	$(call model_build,handshake-r4,model/handshake.m,ASYNC_REQUEST_CLEAR=1 HELD_LOAD_IN_RESET=1,1)
	$(call model_fail,handshake-r4,request carried out with data of another request)
	$(call model_build,handshake-held-load,model/handshake.m,HELD_LOAD_IN_RESET=1 CLK_EDGES_PER_REG_CYCLE=2,1)
	$(call model_fail,handshake-held-load,request carried out with data of another request)
	$(call model_build,handshake-clear-from-pin,model/handshake.m,CLEAR_FROM_RESET_PIN=1,1)
	$(call model_fail,handshake-clear-from-pin,request carried out twice)
	$(call model_build,handshake-clear-open-synchronizer,model/handshake.m,CLEAR_HOLDS_REQUEST_SYNCHRONIZER=0,1)
	$(call model_fail,handshake-clear-open-synchronizer,request carried out twice)
	$(call model_build,handshake-one-edge,model/handshake.m,CLK_EDGES_PER_REG_CYCLE=1,1)
	$(call model_fail,handshake-one-edge,request carried out with data of another request)
