# Protocol models

export BUILD := ../build/formal
export THREADS := 2
export LIMIT := 300

.PHONY: all rx_ring tx_snapshot mram_pipeline broken

all: rx_ring tx_snapshot mram_pipeline

rx_ring tx_snapshot mram_pipeline:
	./run_model.sh $@ 0 pass

# Every variant below must report its error
broken:
	./run_model.sh rx_ring 1 fail "router read an entry it does not own"
	./run_model.sh rx_ring 2 fail "verifier read an incomplete word"
	./run_model.sh rx_ring 3 fail "router got a verdict it does not expect"
	./run_model.sh tx_snapshot 1 fail "frame differs from the buffer at the snapshot"
	./run_model.sh tx_snapshot 2 fail "tag does not match the transmitted data and freshness"
	./run_model.sh mram_pipeline 1 fail "host read passed its own write"
	./run_model.sh mram_pipeline 2 fail "host read passed its own write"
	./run_model.sh mram_pipeline 3 fail "no double-bit error hidden behind fresh check bits"
	./run_model.sh mram_pipeline 4 fail "partial write aborted on a word that was never initialized"
	./run_model.sh mram_pipeline 5 fail "read returned data other than the last committed write"
