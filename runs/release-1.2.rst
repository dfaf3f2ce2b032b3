Release 1.2: puw_engine_rev2
============================

Release 1.2 is the layout revision ``puw_engine_rev2``: release 1.1's
function laid out again from the patched RTL's synthesis in the same
outline and pins, with the clock tree designed region by region
(``runs/rev2-tree.rst``). It is made on the build of run clean-8.

What ran
--------

Run clean-8, on a 15-core machine (AMD EPYC, 4,890 BogoMIPS, 48 GB) with 12
threads for every flow stage, in this repository's build folder, which was
empty at the start:

- 03:03 UTC: ``make eco1`` (release 1.0's flow and its ECO) and, beside it,
  ``make rev2-grt`` (release 1.2 through global route), at commit d821199.
- 04:00: release 1.2's tree and global route again with its macro pins
  aimed 15 ps early (commit 121fa4b), while release 1.0 routed.
- 06:32: ``make signoff`` at commit e529403, whose stage inputs are those of
  121fa4b. It kept every stage built so far on its stamp, finished release
  1.2 and ran the three levels' whole runs with ``--record``, release 1.2's
  views and our own checks, and ended at 07:52.
- Inside ``make signoff`` the kernel stopped release 1.2's whole run for
  want of memory at 07:19 (exit 137), while three levels' runs, the views,
  our checks and two more sessions started by hand (a release run and a
  survey, both stopped) shared the 48 GB. Release 1.2's whole run was made
  again alone on the same build (``signoff run signoff/puw_engine_rev2.toml
  -j 5 --record``, 1,295 s), which wrote its figures to runs/signoff.csv.
- Our power-ratio and scan checks on release 1.2 stopped inside ``make
  signoff`` on a clock gate without a simulation model (ICGx2, one clone
  that the tree sized up); with ``sim/ICGx2_ASAP7_75t_L.sv`` added, both
  passed on the same build, and the IR map check ran on the rerun's node
  voltages.
- Then ``signoff run signoff/puw_engine_rev2.toml --release -j 6`` on that
  build (below), and the bump offset sweep ``make ir-sweep`` on release
  1.2's database at the rerun's per-instance power.

Stage times (seconds). Release 1.0: synthesis 243, floorplan 127, placement
458, legalization 239, clock tree 331, global route 564, detailed route
4,199, leaves 2,057, ECO 806, final 428 (2 h 38 min). ECO level:
resynthesis 229, patch 55, route 2,106, timing 282, finish 399 (51 min).
Release 1.2: synthesis 239, floorplan 130, placement 457, legalization 240,
tree 956, global route 632, detailed route 1,849, ECO 184, leakage
recovery 134, finish 366 (86 min; the first tree and global route of
d821199, 839 and 879 s, were replaced). Release 1.0's detailed route and
leaves took 4,199 and 2,057 s against 2,859 and 1,579 s in run rebuild-1,
with the scratch tree run, release 1.2's stages and a CI replica beside
them.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS puw_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puw_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puw_engine_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puw_engine_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release, 1,175 s)

Releases 1.0 and 1.1 gave their figures of run clean-7 again, and
``--record`` left their rows of runs/signoff.csv unchanged. Our own checks
passed on all three levels (on release 1.2 after the clock gate model, as
above), and ``make views`` built release 1.2's views (run views-3).

=============================  =========================  =========================
figure                         release 1.1 (clean-8)      release 1.2 (clean-8)
=============================  =========================  =========================
setup, SS                      +5.7 ps                    +12.4 ps
hold, FF                       +3.8 ps                    +5.8 ps
clock slew, TT                 45.7 ps (leaf split)       42.3 ps (no leaf split)
sign-off skew                  61.2 ps                    29.0 ps
skew, own check, SS/TT/FF      73.6 / 64.0 / 59.5 ps      47.8 / 40.7 / 42.9 ps
port skew                      35.7 ps                    11.5 ps
mean clock arrival, SS         319 ps                     391 ps
IR drop VDD, VSS               2.30%, 1.19%               2.31%, 1.22%
power, TT (sign-off)           119.18 mW                  118.95 mW
clock power (sign-off)         6.20 mW                    6.68 mW
leakage (sign-off)             1.61 mW                    1.38 mW
cell area                      10,422.1 um2               10,274.5 um2
placed cells                   80,687                     78,516
wire length                    471,156 um                 456,731 um
hold buffers                   2,947                      1,181
SLVT share                     27.10%                     3.08%
virus to workload              1.767                      1.745
frozen                         against release 1.0: pass  against release 1.1: ports,
                                                          pins, pin order, outline pass
=============================  =========================  =========================

Worst paths
-----------

From the timing reports of release 1.2's whole run
(``scripts/worst_paths.py``). No port, macro or crossing between clocks is
on any of them.

.. code-block:: text

   release 1.2, setup at SS
     12.4 ps  func/mbist   lane[23].layer2_operand -> lane[22].product_value[15]
     18.3 ps  func/mbist   lane[15].layer2_operand -> lane[15].product_value[15]
     22.9 ps  func/mbist   lane[7].layer2_operand -> lane[4].product_value[15]
     23.6 ps  func/mbist   lane[23].layer2_operand -> lane[20].product_value[14]
     25.0 ps  func/mbist   lane[15].layer2_operand -> lane[10].product_value[13]
   release 1.2, hold at FF (func, mbist and scan_shift)
      5.8 ps  mac_array/even_group_carries[3][7] -> u_reg_file/wm_wdata[247]
      7.5 ps  output_layer/product[0][4] -> output_layer/product[2][4]
      8.4 ps  g_lane[1].u_lane/eta_feature[0] -> u_sorter/eta_feature[72]
      8.6 ps  u_binner/snapshot_cut[25] -> u_gather/neutral_feature_shift[1]
      9.1 ps  g_lane[5].u_lane/eta_difference[2] -> g_lane[5].u_lane/eta_difference[0]

Release 1.1's worst paths are in ``runs/release-1.1.rst``.

Survey (run survey-2)
---------------------

``make survey``, ``make survey-hold-starts`` and ``make survey-power`` on
release 1.2's final database with its extraction, as run survey-1 on
release 1.1's (``runs/release-1.1-survey.rst``):

.. code-block:: text

   SURVEY hold buffers 1181 (repair 1181), 86.1 um2: scan input 215 (135 in array), macro input 504 (385), functional 462 (58)
   SURVEY functional hold buffers by start of the worst hold path at FF: 462, 400 from input ports (ch_data 244, nu_data 104)
   SURVEY clock buffers 679; clock wire 18141.3 um routed: trunk 755.0 um, internal 6517.8 um, leaf 10868.5 um
   SURVEY leaf nets 368: widest span 28.9 um, span over 25 um 11; crossing a macro or the keep-out: 11 by pin box, 0 by routed wires
   SURVEY arrival SS clk: 7947 sinks (19 macro pins), mean 398.8 ps, min 385.7, max 416.8, std 4.7, skew 47.8 ps
   SURVEY power virus at TT: clock network 5.459 mW, registers 12.073, combinational 10.546, macros 52.523 (standard cells 28.080)
   SURVEY power workload at TT: clock network 3.684 mW, registers 7.202, combinational 5.206, macros 52.514 (standard cells 16.088)

Against release 1.1 (survey-1): hold buffers 2,947 to 1,181, clock network
4.861 to 5.459 mW of virus power, standard cells 28.641 to 28.080 mW.

Bump offset sweep
-----------------

``make ir-sweep`` on release 1.2's final database at the per-instance
virus power of its whole run (``IR_SWEEP_SESSIONS=5``): the coarse pass at
x and y = 0 to 40 um in 10 um steps with VDD or VSS on the first bump (50
cases), then 5 um steps around the three worst (74 cases in all). The worst
case is the one that sign-off's bump file already holds, VSS first at
(45, 40) um: VDD 16.56 mV (2.37%), VSS 9.30 mV (1.33%) by our study, against
the limit of 2.4% (16.8 mV); sign-off's ir check there read 16.20 mV
(2.31%). The next worst were (45, 45) with VDD first (16.34 mV) and
(45, 35) with VSS first (16.03 mV). The grid was not changed, so there is
one pair of maps, at the worst case: ``runs/ir-sweep-3-vdd.png`` and
``runs/ir-sweep-3-vss.png`` (red at 16.8 mV). The VDD drop is largest in
the south-west, under the frontend and the south banks, as on release 1.0.

What was not run, and what is missed
------------------------------------

- One uninterrupted ``make signoff`` of one commit from a fresh clone (see
  What ran); ``make signoff`` now runs at most two levels' whole runs at
  once and has not run in that form.
- The revision's bounds on functional hold buffers (462 against 277) and
  leaf span (11 leaf nets over 25 um), its clock network power (5.46 mW of
  virus power against 4.86 mW) and the 5-hour ``make signoff`` are missed;
  each has a row in ``signoff/pending`` with its cause.
- Release 1.2's views were compared with the block (``make
  model-compare``, exit 0, and its bad-model case caught), but they were not
  read into a die.
