RUMUR ?= rumur
CC ?= cc
MURPHI_THREADS ?= 2
MURPHI_BUILD ?= $(abspath ../../build/murphi)
# seconds for all sizes of a model; the pipeline model's four took 244 s with four threads
TIME_LIMIT ?= 600

export RUMUR CC MURPHI_THREADS MURPHI_BUILD
CHECK = sh ./check.sh

# further sizes
PROTOCOL_THREE_SLOTS = -e 's/^  SLOTS: 2;/  SLOTS: 3;/' -e 's/^  FRAME_MAX: 2;/  FRAME_MAX: 3;/' \
    -e 's/^  SEQ_TOP: 5;/  SEQ_TOP: 4;/' -e 's/^  REPLAY_MAX: 1;/  REPLAY_MAX: 0;/' \
    -e '/cover "tentative head commits after a gap"/d' -e '/cover "replay fills a slot"/d' \
    -e '/cover "replay replaces a pending copy"/d'
PIPELINE_RESET = -e 's/^  NSEQ: 3;/  NSEQ: 2;/' -e 's/^  REPLAY_MAX: 1;/  REPLAY_MAX: 0;/' \
    -e 's/^  RX_RESET: false;/  RX_RESET: true;/'
PIPELINE_THREE_SLOTS = -e 's/^  SLOTS: 2;/  SLOTS: 3;/' -e 's/^  REPLAY_MAX: 1;/  REPLAY_MAX: 0;/'

# covers that a size cannot reach: a cancel in the cycle of a decision needs an rx reset, and the
# spare's write always lands before its owner can be read
SPARE_BYPASS_COVER = -e '/cover "drain from the spare bypassed from a write register"/d'
NO_RESET_COVERS = -e '/cover "owner freed by an eviction in the cycle its first frame fails"/d' \
    -e '/cover "second copy takes over in the cycle it is written"/d'

off = -e 's/^  $(1): true;/  $(1): false;/'

# five sequences let head cross a block in the cycle before a far-end grant
PIPELINE_FAR = -e 's/^  NSEQ: 3;/  NSEQ: 5;/' -e 's/^  REPLAY_MAX: 1;/  REPLAY_MAX: 0;/'

# sizes without replay reach no replay hold
NO_REPLAY_COVERS = -e '/cover "replay held while a token is due"/d' -e '/cover "replay held while a token is decided"/d' \
    -e '/cover "replay granted at the bound while a token is due"/d'

# no sequence reaches the next block while NSEQ is at most SLOTS
NEXT_BLOCK_COVERS = -e '/cover "next-block message dropped as beyond"/d' \
    -e '/cover "far end written into a slot drained one or two cycles before"/d'

# release 1.1's rules: a far-end message decided against head could be dropped as beyond
RELEASE_1_1 = $(call off,FAR_END_AT_DECISION) $(NEXT_BLOCK_COVERS) -e '/cover "grant held after head crossed a block"/d'

.NOTPARALLEL:
.PHONY: all merge_protocol window_pipeline protocol_sizes pipeline_sizes counterexamples \
    protocol_counterexamples pipeline_counterexamples clean

all: merge_protocol window_pipeline

# each model has TIME_LIMIT seconds for all its sizes
merge_protocol:
	@timeout $(TIME_LIMIT) $(MAKE) --no-print-directory protocol_sizes; \
	status=$$?; [ $$status -ne 124 ] || echo "$@: FAIL, not finished within $(TIME_LIMIT) s"; exit $$status

window_pipeline:
	@timeout $(TIME_LIMIT) $(MAKE) --no-print-directory pipeline_sizes; \
	status=$$?; [ $$status -ne 124 ] || echo "$@: FAIL, not finished within $(TIME_LIMIT) s"; exit $$status

protocol_sizes:
	@$(CHECK) merge_protocol merge_protocol pass
	@$(CHECK) merge_protocol merge_protocol_3slots pass $(PROTOCOL_THREE_SLOTS)

pipeline_sizes:
	@$(CHECK) window_pipeline window_pipeline pass $(SPARE_BYPASS_COVER) $(NO_RESET_COVERS)
	@$(CHECK) window_pipeline window_pipeline_reset pass $(PIPELINE_RESET) $(SPARE_BYPASS_COVER) \
	    $(NEXT_BLOCK_COVERS) $(NO_REPLAY_COVERS)
	@$(CHECK) window_pipeline window_pipeline_3slots pass $(PIPELINE_THREE_SLOTS) $(SPARE_BYPASS_COVER) \
	    $(NO_RESET_COVERS) $(NEXT_BLOCK_COVERS) $(NO_REPLAY_COVERS)
	@$(CHECK) window_pipeline window_pipeline_far pass $(PIPELINE_FAR) $(SPARE_BYPASS_COVER) $(NO_RESET_COVERS) \
	    $(NO_REPLAY_COVERS)

# each rule change undone must give its counterexample, and a stopped gap timer a deadlock
counterexamples: protocol_counterexamples pipeline_counterexamples

protocol_counterexamples:
	@$(CHECK) merge_protocol no_empty_window "tentative head set over an occupied slot" \
	    $(call off,TENTATIVE_NEEDS_EMPTY_WINDOW)
	@$(CHECK) merge_protocol no_restore_free "head restored with an occupied slot" \
	    $(call off,RESTORE_FREES_EVERY_SLOT)
	@$(CHECK) merge_protocol no_lower_primary "second copy delivered from a frame that failed" \
	    $(call off,SHADOW_NEEDS_LOWER_PRIMARY)
	@$(CHECK) merge_protocol no_short_primary "drained data is not the head sequence" \
	    $(call off,SHADOW_NEEDS_SHORT_PRIMARY)
	@$(CHECK) merge_protocol no_loss_range "cancel loss event misses a lost slot" \
	    $(PROTOCOL_THREE_SLOTS) $(call off,LOSS_EVENT_SPANS_RANGE)
	@$(CHECK) merge_protocol protocol_no_gap_timer "deadlock" \
	    -e 's/^  head_valid & slot\[index_of(head)\].state = FREE & (occupied() | beyond)$$/  false/'
	@$(CHECK) merge_protocol protocol_flag_stays "pass flag commits a frame that fails" \
	    $(call off,PASS_FLAG_FALLS_AT_TOKEN)
	@$(CHECK) merge_protocol evict_keeps_owner "spare slot holds a message of its own" \
	    $(call off,EVICTION_CLEARS_OWNER)
	@$(CHECK) merge_protocol replace_keeps_spare "second copy delivered from a frame that failed" \
	    $(call off,REPLACE_FREES_SPARE)
	@$(CHECK) merge_protocol spare_clears_wide "drained data is not the head sequence" \
	    $(call off,SPARE_KEEPS_WIDE)
	@$(CHECK) merge_protocol replace_tentative_head "message arrives with no head that it can set" \
	    $(call off,TENTATIVE_HEAD_NOT_REPLACED) $(call off,NO_DRAIN_WHILE_TENTATIVE)

pipeline_counterexamples:
	@$(CHECK) window_pipeline release_1_1_far_end "far end dropped as beyond" $(RELEASE_1_1)
	@$(CHECK) window_pipeline release_1_1_far_end_far "far end dropped as beyond" $(PIPELINE_FAR) $(RELEASE_1_1)
	@$(CHECK) window_pipeline no_pause_after_crossing "far end dropped as beyond" $(PIPELINE_FAR) \
	    $(call off,PAUSE_AFTER_CROSSING)
	@$(CHECK) window_pipeline next_block_spare "spare outside the window" $(call off,NEXT_BLOCK_NO_SPARE)
	@$(CHECK) window_pipeline no_lap_check "occupied slot outside the window" \
	    $(call off,LAP_CHECK)
	@$(CHECK) window_pipeline no_half_match "drained data is not the head sequence" \
	    $(PIPELINE_THREE_SLOTS) $(call off,BYPASS_MATCHES_HALF)
	@$(CHECK) window_pipeline no_skip_recheck "gap skip moves head past an occupied slot" \
	    $(call off,SKIP_RECHECKS_HEAD)
	@MURPHI_THREADS=1 $(CHECK) window_pipeline no_reset_clear "drained data is not the head sequence" \
	    $(PIPELINE_RESET) $(call off,RESET_CLEARS_PIPELINE)
	@$(CHECK) window_pipeline pipeline_flag_stays "pass flag high at its token's decision" \
	    $(call off,PASS_FLAG_FALLS_AT_TOKEN)
	@$(CHECK) window_pipeline no_fresh_first "head committed by a token not read in the next cycle" \
	    $(PIPELINE_THREE_SLOTS) $(call off,FRESH_HEAD_FIRST)
	@$(CHECK) window_pipeline no_waiting_first "full head not read within three cycles" \
	    $(PIPELINE_THREE_SLOTS) $(call off,WAITING_DRAIN_FIRST)
	@$(CHECK) window_pipeline pipeline_no_gap_timer "deadlock" $(PIPELINE_RESET) \
	    -e 's/^  return skip_state = SKIP_IDLE & slot\[index_of(head)\].state = FREE & (occupied() | beyond);/  return false;/'

clean:
	rm -rf $(MURPHI_BUILD)
