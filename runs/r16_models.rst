.. ============================================================================
.. r16_models.rst    Protocol and pipeline models, all runs
.. ============================================================================

R16 Protocol and pipeline models
================================

``make model`` was run at commit b42c2d3 (the models are unchanged since
d0f68bb) with its own build folder, two checker threads and the 300 s limit
of each run. The 27 runs took 4 min 5 s in all. Each run passes only when the
checker ends as expected: with no error for the models as specified, and
with the named error for each broken variant, which shows that the property
guarding that rule can fail.

1 Models as specified
---------------------

=====================  ==============================  ==========================================
run                    settings                        result
=====================  ==============================  ==========================================
messages               as specified                    No error found, 4,651,740 states, 151 s
pipeline               as specified                    No error found, 70,557 states, 5 s
pipeline_lanes4        LANES=4                         No error found, 32,922 states, 2 s
distance4              witness at distance 4           No error found, 80,105 states, 6 s
lanes4_distance5       LANES=4, witness at 5           No error found, 38,201 states, 2 s
=====================  ==============================  ==========================================

2 Broken variants
-----------------

Each of the 22 variants below turns off one rule of the specification and
ended on the error that its run names, for example:

.. code-block:: text

   hold3:              Assertion failed: hold3.m:324.5-86: update read misses an earlier update
                       3779 states, 6624 rules fired in 0s.
   no_stage9_forward:  update read misses an earlier update, 14211 states
   no_copy_forward:    update read misses an earlier update, 25130 states

The variants are the distances 5 to 7 (and 6 to 8 at four lanes) of the
pipeline witness, ``no_early_discard``, ``idle_counts_waiting``,
``drain_early``, ``shrink_unfilled``, ``config_not_empty``,
``config_after_lookahead`` and ``partial_tiles`` of the message model, and
``hold3``, ``no_stage9_forward``, ``no_copy_forward``, ``late_write``,
``drain6``, ``fill_no_yield``, ``filled_bypass``, ``lanes4_drain7`` and
``lanes4_hold4`` of the pipeline model.

3 Not covered
-------------

What each model leaves out is listed in the model folder's README (for the
message model: link delays, ``noc_rst_n``, BIST, the FIFOs' pointer
crossings, the 16-cycle credit delay, the skid register and sequence
numbers). The resets and crossings are covered by the testbench and the
FIFO unit bench instead. No run called for a change of the design.
