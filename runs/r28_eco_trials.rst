.. ============================================================================
.. r28_eco_trials.rst    Source identifier ECO, layout trials
.. ============================================================================

R28 Source identifier ECO trials
================================

The ECO stages of release 1.1 were tried on a copy of run R24's build, whose
routed top a clean rebuild of release 1.0 reproduces exactly, with 4
threads. The trials ran ``make eco-top gds-eco`` as the scripts stood at each
step, then one sign-off run of the ECO configuration with ``--only
lock,design,frozen,equiv,rtl,structure``. None of them is a sign-off run of
release 1.1. The timing figures below are the flow's own, from its one
extraction, which reads the release's FF hold about 1 ps above sign-off's.

1 Reset term of the new cone
----------------------------

The first trial copied the new registers' fan-in cone as synthesis built it
from the patched RTL, 31 gates, with each leaf taken at the output of its
register in the release. One leaf pair is the two reset synchronizers'
outputs, whose OR is the core reset. Their release nets already carry
15 fF, and the new gate near the parser added a wire across the west leg to
them. The worst setup path at SS became the synchronizer through the pin
gate to ``upd_ready``.

::

    Startpoint: u_reset_ctrl.u_noc_reset_core_sync.sync_stage2$_DFF_P_
    Endpoint: upd_ready (output port clocked by clk)
      ...sync_stage2$_DFF_P_/QN (SDFHx1)  15.0 fF  149.1 ps slew  129.5 ps
                                          49.0   slack (MET)

The stage now takes a cone gate from the release wherever the release has
a gate of the same kind on the same nets (seen through buffers), and takes
every release net from the copy in its buffer tree nearest the cone. Six of
the 31 gates, the reset OR among them, came from the release.

========================  ==============  ==============
figure                    first trial     second trial
========================  ==============  ==============
new cells, function       54              48
nets routed again         90              84
SS setup, ps              49.0            72.4
FF hold, ps               4.9             4.9
========================  ==============  ==============

The release reads 72.8 ps of SS setup in the same session before the
change.

2 Hold delay
------------

On the changed layout the flow's timing lists 155 ends under 14 ps of hold
at FF in ``func`` and 141 in ``shift``, which together are 155 ends. The
target of 14 ps is the ECO's goal of 10 ps with 4 ps of margin for the
difference to sign-off's extraction. Most are scan connections inside the
spine and the FIFOs. The stage put 158 delay cells (BUFx2) on their data
sides, one or two to an end, in filler sites beside each end, and routed
313 nets again with no violation. The flow's FF hold went from 4.9 ps to
14.0 ps, and its SS setup stayed at 72.4 ps.

3 Sign-off checks of the trial
------------------------------

The first sign-off run stopped in its netlist reader, because one header
term's cell and net had the same name (``eco_header_term_10``). The nets now
carry a suffix. The second run passed lock, design, structure, equivalence
against the patched RTL's synthesis (``equiv``) and comparison with the
patched RTL (``rtl``). ``frozen`` failed on its own exception list, which
named the check (``clock_tree``) where it wants the changed items, the seven
new clock sinks. The list now names them. Its figures were 206 cells added,
none removed, resized or moved, and 768 nets rerouted.

The fillers that gave way under new cells are not counted as removed
cells, and the ECO's new fillers not as added ones, by that run's figures.

4 Not checked in these trials
-----------------------------

Timing, the clock tree and drop were not judged by sign-off here, the
testbench did not yet check the new field, and the GDS was not run through
DRC or LVS. The closing run of release 1.1 does all of these.
