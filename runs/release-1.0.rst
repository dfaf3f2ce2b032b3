Release 1.0: release run on the build of run clean-6
====================================================

Release 1.0 of ``puw_engine`` is made on the build of run clean-6.

What ran
--------

``signoff run signoff/puw_engine.toml --release -j 4 --out build/signoff-release``
in the clone of run clean-6 under ``/work`` at commit d4fd9a2, on the build
that ``make signoff`` made there from an empty build folder with twelve
threads for every flow stage: the stages up to the leaf split from commit
f9e4304, whose stage inputs are the same as d4fd9a2's, and the ECO and
final stages from d4fd9a2 (see ``runs/clean-6.rst``). It started at 16:32
on 2026-12-22, after that build's whole sign-off had passed.

Stage times of the build (seconds, twelve threads): synthesis 465,
floorplan 227, placement 898, legalization 371, clock tree 552, global
route 961, detailed route 8,308, leaves 4,824, ECO 1,146, final 590.

Verdict
-------

The run took about 2,500 s with four jobs and ended::

    SIGNOFF PASS puw_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures against the targets (whole sign-off of run clean-6): clock
period 0.998 ns (1.002 GHz), setup +5.9 ps, hold +3.1 ps, clock slew at TT
45.7 ps (at most 60), sign-off skew 60.9 ps, port skew 35.6 ps, IR drop VDD
2.30% and VSS 1.19% at the worst bump offset, power 119.2 mW, die area
28,112 um2.

What was not run
----------------

- The plan's 50 ps skew design target is missed (73.4 ps at SS by our own
  script on the routed database) and stays in ``signoff/pending``.
- A single uninterrupted ``make signoff`` of commit d4fd9a2, and a CI
  replica of d4fd9a2 and the record commits after it.
- The flow time on this machine is over the 4.5-hour goal.
