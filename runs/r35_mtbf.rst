.. ============================================================================
.. r35_mtbf.rst    Synchronizer metastability at 1.0 and 1.1 GHz
.. ============================================================================

R35 Synchronizer metastability
==============================

``make mtbf mtbf-layout mtbf-layout-1100`` and the variant sweeps (``make
mtbf-slave mtbf-dff mtbf-tt mtbf-reltol``) ran on the development machine
with 4 threads, on the files of commit b53fd65. The circuit simulator swept
the data edge of ``SDFHx1_ASAP7_75t_L``, the cell of both stages of every
synchronizer in the layouts, against its clock edge at SS (0.63 V, 100 C),
336 simulations for the main sweep. The fit and the table below are from
``build/mtbf/table.txt``::

    clock to QN 57.356 ps, setup 24.089 ps
    fit of tcq_s: tau 12.345 ps
    fit of band_exit_s: tau 12.855 ps
    taken band_exit_s: tau 12.855 ps, T0 5.5861e-12 s
    all synchronizers   38   ...   3.52e+16 (1.0 GHz)   2.69e+13 (1.1 GHz) years

With the resolution time taken from the Liberty alone, the least MTBF of
one crossing into ``clk`` falls from 7.6e16 years at 1.0 GHz to 5.9e13
years at the grade (each FIFO's 7-bit pointer). The layouts' own paths
between the stages leave less: read from sign-off's slack, the synchronizer
of ``noc_rst_n`` into the core domain has 0.546 ns in the grade, behind four
repair cells, which gives 1.4e7 years at one change a microsecond (1.3e8
years in release 1.1). The integration notes, section 11, give the method,
every crossing and what was not simulated. A sweep at a tenfold tighter
tolerance stalled and was replaced by a threefold one over the offsets
that the fit uses, which moved tau by less than 0.5 ps.
