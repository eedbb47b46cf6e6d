MODEL_BUILD := $(BUILD)/models
MODEL_SECONDS ?= 300
MODEL_RUN := model/run_model.sh

.PHONY: model model-bad model-plants

# MODEL RUNS
# Each run is one configuration of a model file, set by overriding its
# constants in a copy under the build folder.
model:
	$(MODEL_RUN) link_eager model/link.m $(MODEL_BUILD) $(MODEL_SECONDS) GETS_ON=0
	$(MODEL_RUN) link_get model/link.m $(MODEL_BUILD) $(MODEL_SECONDS) EAGER_ON=0 DAMAGES=1 TRAINS=1 RESP_BLOCKS=1
	$(MODEL_RUN) link_retrain model/link.m $(MODEL_BUILD) $(MODEL_SECONDS) EAGER_ON=0 DAMAGES=0 GETS=1
	$(MODEL_RUN) link_release model/link.m $(MODEL_BUILD) $(MODEL_SECONDS) GETS_ON=0 RELEASE_ON=1 MESSAGES=1 FAULTS=3 TRAINS=1
	$(MODEL_RUN) link_release_open model/link.m $(MODEL_BUILD) $(MODEL_SECONDS) GETS_ON=0 RELEASE_ON=1 MESSAGES=1 FRAGMENTS=3 TRAINS=1
	$(MODEL_RUN) match model/pipeline.m $(MODEL_BUILD) $(MODEL_SECONDS) ENGINE_ON=0
	$(MODEL_RUN) match_comms model/pipeline.m $(MODEL_BUILD) $(MODEL_SECONDS) ENGINE_ON=0 COMMS=2 OPS=4 RENUMBER_ON=0
	$(MODEL_RUN) engine model/pipeline.m $(MODEL_BUILD) $(MODEL_SECONDS) MATCH_ON=0
	$(MODEL_RUN) credit_hint model/credit_hint.m $(MODEL_BUILD) $(MODEL_SECONDS)

# PLANTED FAULTS
# model-bad must fail: the link replays from the frame after the first
# unacknowledged one.
model-bad:
	$(MODEL_RUN) bad_link_replay model/link.m $(MODEL_BUILD) $(MODEL_SECONDS) GETS_ON=0 PLANT=5

# Every planted fault must be caught, so this target passes only if each
# planted run fails.
MODEL_PLANTS := \
  link_eager:link.m:GETS_ON=0,PLANT=1 \
  link_eager:link.m:GETS_ON=0,PLANT=5 \
  link_get:link.m:EAGER_ON=0,DAMAGES=1,TRAINS=1,RESP_BLOCKS=1,PLANT=4 \
  link_retrain:link.m:EAGER_ON=0,DAMAGES=0,GETS=1,PLANT=2 \
  link_retrain:link.m:EAGER_ON=0,DAMAGES=0,GETS=1,PLANT=3 \
  link_retrain:link.m:EAGER_ON=0,DAMAGES=0,GETS=1,PLANT=6 \
  link_release:link.m:GETS_ON=0,RELEASE_ON=1,MESSAGES=1,FAULTS=3,TRAINS=1,PLANT=7 \
  link_release:link.m:GETS_ON=0,RELEASE_ON=1,MESSAGES=1,FAULTS=3,TRAINS=1,PLANT=8 \
  link_release_open:link.m:GETS_ON=0,RELEASE_ON=1,MESSAGES=1,FRAGMENTS=3,TRAINS=1,PLANT=7 \
  match_comms:pipeline.m:ENGINE_ON=0,COMMS=2,OPS=4,RENUMBER_ON=0,PLANT=1 \
  match:pipeline.m:ENGINE_ON=0,PLANT=2 \
  match:pipeline.m:ENGINE_ON=0,PLANT=3 \
  match:pipeline.m:ENGINE_ON=0,PLANT=4 \
  match:pipeline.m:ENGINE_ON=0,PLANT=9 \
  match:pipeline.m:ENGINE_ON=0,PLANT=10 \
  match:pipeline.m:ENGINE_ON=0,PLANT=11 \
  engine:pipeline.m:MATCH_ON=0,PLANT=5 \
  engine:pipeline.m:MATCH_ON=0,PLANT=6 \
  engine:pipeline.m:MATCH_ON=0,PLANT=7 \
  engine:pipeline.m:MATCH_ON=0,PLANT=8 \
  credit_hint:credit_hint.m:PLANT=1 \
  credit_hint:credit_hint.m:PLANT=2 \
  credit_hint:credit_hint.m:PLANT=3

model-plants:
	@missed=0; \
	for plant in $(MODEL_PLANTS); do \
	  name=$${plant%%:*}; rest=$${plant#*:}; file=$${rest%%:*}; settings=$${rest#*:}; \
	  number=$${settings##*PLANT=}; \
	  log=$(MODEL_BUILD)/plant_$${name}_$${number}.log; rm -f $$log; \
	  if $(MODEL_RUN) plant_$${name}_$${number} model/$$file $(MODEL_BUILD) $(MODEL_SECONDS) $${settings//,/ } > /dev/null 2>&1; then \
	    echo "MISSED plant $$number in $$name"; missed=1; \
	  elif grep -q "error(s) found" $$log; then \
	    reason=$$(grep -m 1 'violated' $$log || grep -m 1 -A 2 'error trace for' $$log | tail -1); \
	    echo "CAUGHT plant $$number in $$name: $$(echo $$reason | sed 's/^.*models\/[a-z_0-9]*\.m:[0-9.-]*: //')"; \
	  else \
	    echo "NOT RUN plant $$number in $$name"; missed=1; \
	  fi; \
	done; \
	exit $$missed
