First pass of the testbench
===========================

The first run of the ten bench runs over the complete RTL, through the
sign-off command (``--only lock,design,bench``), passed nine::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 22 s
    FAIL  bench        13 of 14 items passed, 74 s
            fail run/test=window_events: BENCH FAIL, after: [1740000] mismatch:
            stream 0: hit 96 (00c80000) taken in cycle 1340, expected 1552
    figures: bench_sector_hits_per_window=64

The workload run already gave 64 hits voted per window in every sector.

The miss was a fault of the specification, not of the RTL. It said that a
hit of the next window keeps its stream's ready low, but the ready is a
register (the plan asks for skid buffers, so that no ready is a function of a
valid), so the tag of a hit cannot stop its own transfer. The interface now
says that the hit is taken into the two-entry input buffer and waits there,
that at most one more hit of the stream enters behind it, and that the ready
is low until the held hit moves on. The model and the vectors were made again
from that text.
