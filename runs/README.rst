.. ============================================================================
.. README.rst    Runs of the implementation flow
.. ============================================================================

Runs
====

Each run that decided something has a short record in this folder. Runs
R21 and R22 are recorded with R20, and the ECO half of R29 and the record
run that followed it are in R29's record. The table below gives the stage
each reached and its main figures. Figures are at the SS
corner unless a record says otherwise.

=====  =============================  =========  ========  ========  ========  =============  =============  =================  ===============
run    what                           commit     stage     WNS ps    TNS ps    hold ps        GR overflow    DRC                area um2
=====  =============================  =========  ========  ========  ========  =============  =============  =================  ===============
R01    slice size, LANES 8 and 4      0f026cf    synth     +9.0      0         n/a            n/a            n/a                4,285.8 synth
R02    slice placement                8a33820    dplace    +61.6     0         -10.7 ideal    n/a            n/a                8,173.5 core
R03    slice clock tree               396a5bf    cts       +34.5     0         +10.0 FF       n/a            n/a                8,173.5 core
R04    slice detailed route           396a5bf    route     +25.4     0         +8.8 FF        0              1,783 to 0         8,173.5 core
R05    slice sign-off, routed         396a5bf    final     +29.6     0         +7.6 FF        0              0                  8,173.5 core
R06    top placement                  7e55b06    dplace    +103.3    0         -7.35 ideal    n/a            n/a                84,444.7 core
R07    top clock tree (stage only)    7e55b06    cts       -214.8    n/a       +11.0 FF       n/a            n/a                84,444.7 core
R08    top global route, stopped      7e55b06    groute    -275.4    n/a       -6.8 FF        91             n/a                84,444.7 core
R09    slice whole sign-off           7e55b06    final     +41.5     0         +8.6           0              0 (rebuilt GDS)    8,181.1 core
R10    top fences trial, not kept     7e55b06    groute    +14.6     0         -9.7           110            n/a                84,444.7 core
R11    slice IR repair, whole run     40378c0    final     +35.1     0         -0.8 FF        0              0                  8,181.1 core
R12    slice hold ECO, whole run      a631019    final     +35.0     0         +10.8 FF       0              0                  8,181.1 core
R13    top routed, whole run          ffda35c    final     +37.1     0         +14.4 FF       16, free       0                  115,919.3 core
R14    top IR repair, whole run       62f2234    final     +5.8      0         +6.6 FF        44, free       0                  115,919.3 core
R15    top bench at four lanes        239a309    RTL       n/a       n/a       n/a            n/a            n/a                500 rows / kcycle
R16    protocol and pipeline models   b42c2d3    model     n/a       n/a       n/a            n/a            n/a                27 runs as expected
R17    slice IR before and after      1037a0e    final     +35.8     0         +13.6 FF       0              0                  8,181.1 core
R18    top, new resets and scan       824c3c2    final     +24.4     0         +8.4 FF        n/a            0                  115,919.3 core
R19    top clock trunk, trial         9248060    final     +41.4     0         +9.0 FF        n/a            0                  147,590 inst.
R20    whole sign-off, both levels    521e62a    final     +55.8     0         +11.4 FF       n/a            0                  149,852 inst.
R21    whole sign-off, top rebuilt    ddc81de    final     +88.0     0         +8.8 FF        n/a            0                  150,284 inst.
R22    gatesim alone on R21           4ed2869    final     n/a       n/a       n/a            n/a            n/a                24 of 24 runs
R23    top repair trials E1 to E7     2fbe28f    final     +72.8     0         +4.9 FF        n/a            n/a                63,767 top inst.
R24    closing run, both levels       c6159cb    final     +82.1     0         +4.0 FF        n/a            0                  146,206 inst.
R25    release 1.0, both levels       f1db49a    final     +82.1     0         +4.0 FF        n/a            0                  146,206 inst.
R26    hand-off checks on R24         f84f0b9    handoff   +82.1     0         +4.0 FF        n/a            n/a                38 files
R27    models on release 1.0          5ff7bc7    model     n/a       n/a       n/a            n/a            n/a                27 runs as expected
R28    ECO trials, flow's timing      fc08ca7    final     +72.4     0         +14.0 FF       n/a            0 router           206 cells added
R29    closing run, releases 1.0/1.1  5ff7bc7    final     +82.1     0         +4.0 FF        n/a            0                  146,206 inst.
       release 1.1 (ECO) in R29       1817116    final     +81.7     0         +10.4 FF       n/a            0                  146,412 inst.
R30    release 1.1, release bars      1817116    final     +81.7     0         +10.4 FF       n/a            0                  146,412 inst.
R31    one clean run, both releases   43e10c3    final     +82.1     0         +4.0 FF        n/a            0                  146,206 inst.
       release 1.1 (ECO) in R31       43e10c3    final     +81.7     0         +10.4 FF       n/a            0                  146,412 inst.
R32    1.1 GHz grade, first build     6258571    final     +43.1     0         +12.4 FF       4              0                  20,935 slice
       grade top, first sign-off      4d1b2c6    final     +17.6     0         +11.9 FF       18             0                  147,812 inst.
R33    grade sign-off, record         5906293    final     +17.6     0         +11.9 FF       n/a            0                  147,812 inst.
R34    clean runs, grade, releases    bec528c    final     +17.6     0         +11.9 FF       n/a            0                  147,812 inst.
R35    synchronizer MTBF              b53fd65    model     n/a       n/a       n/a            n/a            n/a                tau 12.86 ps
R36    grade top clock trials A to F  a3b4057    final     +9.0      0         +14.0 FF       n/a            n/a                147,785 inst.
R37    clean runs, grade, releases    a3b4057    final     +13.0     0         +12.4 FF       n/a            0                  147,785 inst.
       grade again, drop-in fixed     f1b8d76    final     +13.0     0         +12.4 FF       n/a            0                  147,785 inst.
R38    release 2.1, first builds      e039d6e    cts       n/a       n/a       n/a            n/a            n/a                8 + 61 to 78 clusters
R39    release 2.1 closing run        4337f70    final     +26.3     0         +12.6 FF       n/a            0                  150,248 inst.
       release layouts rebuilt        b5b7a94    final     n/a       n/a       n/a            n/a            n/a                R31, R37 checksums
R40    release 2.0.1, build A         d9a9f19    final     +19.7     0         +12.2 FF       n/a            0                  147,971 inst.
       NoC tree trim, builds B to D   d9a9f19    final     n/a       n/a       n/a            n/a            n/a                148,275, 147,972 and 147,923 inst.
       release 2.0.1 closing run      de63505    final     +19.1     0         +13.3 FF       n/a            0                  147,972 inst.
=====  =============================  =========  ========  ========  ========  =============  =============  =================  ===============
