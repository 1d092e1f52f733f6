# ordering model check, run outside CI
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
export MODEL_BUILD MODEL_THREADS

.PHONY: model model-faults model-known-misses model-tools

model-tools:
	@command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

model: model-tools
	formal/run.sh ordering
	formal/run.sh queue_state

# Each planted fault must be caught with its own message. One thread keeps
# the search order, and so the first violation found, the same in every run.
# Fault 4 needs both tags of one GPU lost, since with one lost the waiting
# marker gets the other generation once it comes free.
model-faults: export MODEL_THREADS = 1
model-faults: model-tools
	formal/run.sh ordering 1 "flush tag reused while its earlier read can still complete"
	formal/run.sh ordering 2 "record released before its data reached the GPU"
	formal/run.sh ordering 3 "flush read sent before the last beat of an earlier write to its GPU"
	formal/run.sh -s LOSSES=2 ordering 4 "deadlock"
	formal/run.sh ordering 5 "epoch entry took the generation of a read still out"
	formal/run.sh -s PAIR_GENERATIONS=0 ordering 6 "flush marker failed with no read of the other generation of its entry out"
	formal/run.sh -s BOTH_GENERATIONS=0 ordering 6 "flush marker failed with no read of the other generation to its GPU out"
	formal/run.sh queue_state 1 "segment placed in the wrong buffer"
	formal/run.sh queue_state 2 "segment placed at the wrong offset"
	formal/run.sh queue_state 3 "tables agree with the reference when the pipeline is empty"
	formal/run.sh queue_state 4 "younger segment issued past a buffer end of its queue"
	formal/run.sh queue_state 5 "slot head seen without the consume on its way"

# Listed misses, checks stricter than the interface specification that fail
# on the RTL as it stands. CUT_TAGS: after a reset of clk_rx a marker can fail
# at once on the tag of a read that the reset cut off, while a timed-out read
# of the other generation is still out, which the specification allows. Each
# check prints its own line, and the target fails while any of them fails.
MODEL_MISSES ?= CUT_TAGS

model-known-misses: export MODEL_THREADS = 1
model-known-misses: model-tools
	@status=0; \
	for check in $(MODEL_MISSES); do \
	  formal/run.sh -s $$check=1 ordering || status=1; \
	done; \
	exit $$status
