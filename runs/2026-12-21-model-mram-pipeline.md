# Message RAM pipeline model

The first version of `formal/mram_pipeline.m` had every requester on both words, carried read data through all four
stages and bounded each requester's wait with a counter. It ran for 30 minutes with two threads and was stopped
unfinished, so it counts as a failed run.

    thread 0: 181260000 states explored in 1796s, with 442161071 rules fired and 68198053 states in the queue.

The model was cut down in three steps. The wait counters were removed and starvation is now checked as a liveness
property. Reads leave the model at T0, because their data is the RAM word at that edge. The host bridge lost its
separate register-bus stage, and the host now accesses only the freshness word. Two runs before the cut stopped on
model faults (a host write count out of range, and the write-back reading an undefined half), which were fixed in the
model.

    mram_pipeline.0: PASS, 1463040 states, 19384656 rules fired in 71s. 71 s

| Version | States | Time | Result |
|---|---|---|---|
| all requesters on both words, wait counters | over 181,000,000 | over 1,796 s | stopped |
| no wait counters, host on both words | over 13,900,000 | over 195 s | stopped |
| host on the freshness word only | 1,463,040 | 71 s | no error |

Each faulty variant reports its error within a second:

    mram_pipeline.1: CAUGHT, error reported as expected: Assertion failed: ... host read passed its own write
    mram_pipeline.3: CAUGHT, error reported as expected: invariant "no double-bit error hidden behind fresh check bits" failed
    mram_pipeline.4: CAUGHT, error reported as expected: Assertion failed: ... partial write aborted on a word that was never initialized

Variant 1 (no address compare) stops first on the host read check. With host reads switched off by hand in a copy, it
reports the lost update instead: the increment's write-back in T4 overwrites a paired host write granted in T3. That
trace is directed test MR-1. Bounded waiting is not checked, and neither are host accesses to the ring word.

## Registered array write

The array write of the RAM is now registered beside the banks and lands one cycle after the write port selects
it, to take the fan-out to both block RAM rows out of the grant path. The model holds every array write, full,
write-back or initialization, in a write register and lands it at the next edge, after that edge's reads. A read
or read-modify-write of the held word is refused, and so is every read while the last initialization write is
held. The invariant compares the shadow with each word as it will be once the held write has landed. Variant 5
drops the new refusal. It reports the stale read of a ring word granted in the cycle after the ring writer's full
write.

    mram_pipeline.0: PASS, 3110400 states, 40862304 rules fired in 132s. 132 s
    mram_pipeline.5: CAUGHT, error reported as expected: Assertion failed: ... read returned data other than the last committed write

| Version | States | Time | Result |
|---|---|---|---|
| write in the cycle of the grant | 1,463,040 | 71 s | no error |
| write register | 3,110,400 | 132 s | no error |

Variant 5 stops on the plain read first, so the lost update of a read-modify-write that reads the held word was
not reported by the model. The RAM testbench catches that case as a bank collision (fault `no_pending_compare`).
