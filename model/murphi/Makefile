ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOURCE := $(ROOT)/model/murphi
BUILD := $(ROOT)/build/model
RUN := sh $(SOURCE)/run_model.sh $(BUILD)

LINK := $(SOURCE)/qsc_link.m
PIPELINE := $(SOURCE)/qsc_pipeline.m

# one queue evicted and refilled over and over
LINK_REFILL := QUEUES=2 WAYS=1 ENTRIES=2 MSG_CREDITS=2 REQUESTS=6 OPS=3
PIPELINE_REFILL := QUEUES=3 ENTRIES=2 REQUESTS=6 OPS=3

# a single write-back entry runs out first
PIPELINE_ONE_WB := WB_ENTRIES=1

# a WAIT_WAY owner with a later update of its queue parked behind it
PIPELINE_ORDER := QUEUES=3 SLOTS=5 REQUESTS=5

# every run uses up to four threads, so they go one at a time
.NOTPARALLEL:
.PHONY: model link pipeline clean

model: link pipeline
	@cat $(BUILD)/*.result

link:
	rm -f $(BUILD)/link*.result
	$(RUN) link $(LINK) pass
	$(RUN) link_refill $(LINK) pass $(LINK_REFILL)
	$(RUN) link_early_credit $(LINK) 'credits kept" failed' FAULT=1
	$(RUN) link_no_local_fill $(LINK) 'fill is not yet sent|stale word|memory is current' FAULT=2 $(LINK_REFILL)
	$(RUN) link_any_order $(LINK) 'fill is not yet sent|stale word|memory is current' FAULT=3 $(LINK_REFILL)

pipeline:
	rm -f $(BUILD)/pipeline*.result
	$(RUN) pipeline $(PIPELINE) pass
	$(RUN) pipeline_refill $(PIPELINE) pass $(PIPELINE_REFILL)
	$(RUN) pipeline_one_wb $(PIPELINE) pass $(PIPELINE_ONE_WB)
	$(RUN) pipeline_order $(PIPELINE) pass $(PIPELINE_ORDER)
	$(RUN) pipeline_way_forward $(PIPELINE) 'installed entry holds its way|clean queue matches memory' FAULT=1
	$(RUN) pipeline_victim_kept $(PIPELINE) 'hit on a fill-pending way' FAULT=2
	$(RUN) pipeline_credit $(PIPELINE) 'miss found no miss entry' FAULT=3 $(PIPELINE_REFILL)
	$(RUN) pipeline_no_data_forward $(PIPELINE) 'read returned a stale word' FAULT=4
	$(RUN) pipeline_victim_from_macro $(PIPELINE) 'clean queue matches memory|stale word' FAULT=5
	$(RUN) pipeline_no_wait_way_slot $(PIPELINE) 'no write-back slot' FAULT=6 $(PIPELINE_ONE_WB)
	$(RUN) pipeline_no_retry $(PIPELINE) 'liveness property "every request answered" violated' FAULT=7
	$(RUN) pipeline_park_at_tail $(PIPELINE) 'request applied out of order' FAULT=8 $(PIPELINE_ORDER)
	$(RUN) pipeline_no_close_retry $(PIPELINE) 'liveness property "every request answered" violated' FAULT=9 $(PIPELINE_ORDER)

clean:
	rm -rf $(BUILD)
