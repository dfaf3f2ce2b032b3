Release 1.0: release run on the build of clean-4
================================================

Release 1.0 of ``puw_engine`` has not been made. The block is not signed off.

What ran
--------

``signoff run signoff/puw_engine.toml --release --out build/signoff-release``
in the clone of run clean-3 under ``/work`` at commit ec5256b, on the build
of run clean-4: the flow of commit 89cc6f0 from an empty build folder up to
the routed database (run clean-3, twelve threads for every stage), then the
ECO stage onward with commit ec5256b (run clean-4). It started at 23:22 on
2026-12-21, beside a CI replica.

Stage times of the build (seconds, twelve threads): synthesis 215,
floorplan 106, placement 380, legalization 217, clock tree 278, global route
420, detailed route 3,063, ECO 207 (clean-4; 179 in clean-3), final 394
(clean-3).

Verdict
-------

The run took 936 s and ended::

    FAIL  clocks       21 of 24 items passed, 509 s
            fail slew/func/TT: 65.59 ps (at most 60), u_network/mac_array/lane[7].product_value[14]$_DFF_P_/CLK; 4 of 8006 pins over
            fail slew/scan_shift/TT: 65.59 ps (at most 60), u_network/mac_array/lane[7].product_value[14]$_DFF_P_/CLK; 4 of 8006 pins over
            fail slew/mbist/TT: 65.59 ps (at most 60), u_network/mac_array/lane[7].product_value[14]$_DFF_P_/CLK; 4 of 8006 pins over
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL puw_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

In release mode ``record`` compares the figures with ``runs/signoff.csv``
(written by run clean-4) and passed, and ``lock`` passed. The one failure is
the clock slew of run clean-4 (``signoff/pending``, ``puw_engine:clocks``),
whose row came after the commit that this run used; a release allows no open
item, so the row would not change the verdict.

Main figures against the targets (run clean-4 unless named):

=====================================  ===============  =========================
target                                 limit            result
=====================================  ===============  =========================
setup, every mode and corner           >= 0             +4.2 ps
hold, every mode and corner            >= 0             +4.1 ps (FF)
static IR at virus power, worst        <= 2.4%          VDD 2.30%, VSS 1.19%
bump offset                                             (clean-3)
clock slew at TT                       <= 60 ps         65.6 ps on 4 pins: fail
skew, macro pins in, own check         <= 80 ps         73.7 ps at SS
detailed routing                       no violation     0
virus power                            estimate         119.2 mW at TT
virus to workload cell power           >= 1.2           1.768
=====================================  ===============  =========================

Not run
-------

No release run was made on a build that signs off, since none does yet. The
model comparison of the views was not repeated on this build (the
integration notes' model tables come from run views-2).
