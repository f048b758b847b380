.. ============================================================================
.. r27_models.rst    Protocol and pipeline models on release 1.0
.. ============================================================================

R27 Protocol and pipeline models on release 1.0
===============================================

The command below was run at commit 5ff7bc7, whose model files are those of
release 1.0 (commit f1db49a) and have not changed since d0f68bb, with its own
build folder::

    make model MODEL_THREADS=1 MODEL_TIMEOUT=600

The checker ran with one thread instead of the target's two, and the limit
of each run was raised from 300 s to 600 s to allow for it. The 27 runs
started at 10:56 UTC on 2026-12-26 and took 4 min 32 s in all, and the
target ended with exit 0. The longest run, the message model, took 187 s,
so it would also have passed within the usual limit. As in run R16, a run
passes only when the checker ends as expected, with no error for the models
as specified and with the named error for each broken variant.

1 Models as specified
---------------------

The five runs of the models as specified found no error, with the same
state counts as run R16.

=====================  ==============================  ==========================================
run                    settings                        result
=====================  ==============================  ==========================================
messages               as specified                    No error found, 4,651,740 states, 187 s
pipeline               as specified                    No error found, 70,557 states, 6 s
pipeline_lanes4        LANES=4                         No error found, 32,922 states, 3 s
distance4              witness at distance 4           No error found, 80,105 states, 6 s
lanes4_distance5       LANES=4, witness at 5           No error found, 38,201 states, 2 s
=====================  ==============================  ==========================================

2 Broken variants
-----------------

Each of the 22 runs below ended on the error that the target expects for
it, each within 1 s. The states are those explored up to the error, and
they differ from run R16's, which used two threads.

========================  ===================================  ====================================================  =======
run                       switch                               expected error                                        states
========================  ===================================  ====================================================  =======
distance5                 WITNESS_DISTANCE=5                   witness: distance reached                             850
distance6                 WITNESS_DISTANCE=6                   witness: distance reached                             1,384
distance7                 WITNESS_DISTANCE=7                   witness: distance reached                             2,413
lanes4_distance6          LANES=4 WITNESS_DISTANCE=6           witness: distance reached                             1,019
lanes4_distance7          LANES=4 WITNESS_DISTANCE=7           witness: distance reached                             1,584
lanes4_distance8          LANES=4 WITNESS_DISTANCE=8           witness: distance reached                             2,578
no_early_discard          DISCARD_EARLY_HEADERS=false          fill data flit where a header was expected            7,232
idle_counts_waiting       IDLE_IGNORES_WAITING=false           deadlock                                              2,887
drain_early               DRAIN_WAITS_WRITEBACK=false          drained row misses an accepted update                 4,482
shrink_unfilled           SHRINK_WAITS_FILL=false              every slot in exactly one region                      632
config_not_empty          CONFIG_WAITS_EMPTY=false             every slot in exactly one region                      8,713
config_after_lookahead    CONFIG_AFTER_LOOKAHEAD=false         deadlock                                              21,441
partial_tiles             WHOLE_TILE_PACKETS=false             deadlock                                              70,330
hold3                     HOLD_WINDOW=3                        update read misses an earlier update                  6,628
no_stage9_forward         FORWARD_STAGE9=false                 update read misses an earlier update                  8,275
no_copy_forward           FORWARD_COPY=false                   update read misses an earlier update                  14,657
late_write                WRITE_FROM_COPY=true                 result in the macro by cycle 10                       7,794
drain6                    DRAIN_DELAY=6                        drain read misses an update issued before the shrink  15,236
fill_no_yield             FILL_YIELDS=false                    two writes to one bank at one edge                    34,025
filled_bypass             FILLED_BYPASS=true                   update read of a row not yet filled                   33,017
lanes4_drain7             LANES=4 DRAIN_DELAY=7                drain read misses an update issued before the shrink  7,019
lanes4_hold4              LANES=4 HOLD_WINDOW=4                update read misses an earlier update                  3,218
========================  ===================================  ====================================================  =======

For example:

.. code-block:: text

   hold3:    Assertion failed: build/model/hold3.m:324.5-86: update read misses an earlier update
             6628 states, 11938 rules fired in 0s.
   messages: No error found.
             4651740 states, 27474933 rules fired in 187s.

3 Configuration writes and drain headers
----------------------------------------

The message model holds configuration writes, but only as writes of
``TILE_SHIFT``. Its configuration header carries a new ``TILE_SHIFT`` value
and no address or write data. The parser drops a write of the current value
and holds any other until the buffer is empty and idle, when the pointers
return to zero. A header of any other kind, which the router sends only
after a core reset, is consumed with no data flits and no effect. A drain
packet is a header flit that carries the tile's row count, followed by the
row halves, and the router's end checks their framing, order and padding.
No other field of either header is modelled, and the tile sequence number is
left out, as the model folder's README lists.

The pipeline model has neither. ``TILE_SHIFT`` is fixed at 0 there, and a
drain is the reads of the followed slot's row halves, timed against its
write-backs, without headers or packets.

A planned change adds a 7-bit source identifier register, written by a
configuration packet at address 0x01 and carried in bits [14:8] of every
drain packet header. It touches neither model as long as the write is taken
at once, without the empty-and-idle hold of a ``TILE_SHIFT`` change, and no
packet changes length. For the message model such a write is then a header
with no data flits and no effect on the slots, as the ignored header kinds
already are, and bits [14:8] of the drain header lie outside what either
model represents. Those bits are 0 today, and the row count stays at
[23:16] (Kiskadee-PSB Interface, Drain packets). The message model would
need a change if the write were held like a ``TILE_SHIFT`` change, or if
the order of an identifier write against the drain packets in flight were
to be checked. Its configuration header cannot express an address, so a
write at 0x01 cannot be modelled as a configuration header without one.

4 Not covered
-------------

What each model leaves out is listed in the model folder's README. The
broken variants were not rerun with two threads, so the counts in section 2
hold for one thread only. ``make model`` is still not part of ``make
signoff``.
