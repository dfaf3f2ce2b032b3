Run clean-9: make signoff of the four levels from an empty build folder
=======================================================================

Run clean-9 is ``make signoff`` of commit 68faea5 on a clean clone, in a
build folder that was empty at its start, with 12 threads for every flow
stage as the flow files pin them. It did not end: it was stopped after 5 h
04 min, 13 minutes into the ECO level's routing stage, so that the session
could land its record, with about 7 hours of stages and whole runs left.
No level's whole sign-off run, no views and none of our checks had started, so this run signs nothing off, and the design is not
signed off as the statement of work defines it (``signoff/pending``, row
``clean_signoff_run``).

What ran
--------

On a 15-core machine (Intel Xeon at 2.0 GHz, 3,990 BogoMIPS, 48 GB):

- 17:51 UTC: ``make signoff`` in ``git clone`` of commit 68faea5, its
  ``build`` a link to an empty folder. Its first step runs ``make eco1``
  (release 1.0's flow, then the ECO) beside ``make rev2-grt`` and then
  ``make rev3-grt``.
- 18:35 to 20:42: release 1.0's detailed route, 7,612 s. The router
  peaked at 35.0 GB (DRT-0267), so no second detailed route fits beside it
  in 48 GB. Its leaf split, an incremental route, took 4,837 s (to 22:03)
  and peaked at 37.0 GB.
- 18:48: release 1.2 through global route (3,413 s); 19:58: release 1.3
  through global route (4,177 s). Both then wait, as the Makefile orders,
  for release 1.0 and the ECO, so that one detailed route runs at a time.
- 22:34: release 1.0's final database, 4 h 43 min (16,966 s) after the
  start. The router's passes left 24,419 / 3,148 / 2,282 / 53 / 3 / 3 / 0
  violations and the leaves' 116 / 0, the counts of runs clean-3 and
  clean-6 on the same flow and thread count.
- 22:34 to 22:42: the ECO level's resynthesis (392 s) and patch (83 s):
  6 changed register inputs, 9 new registers, 91 cells and 91 nets to
  create, as in release 1.1 (``runs/eco1.rst``). Its scripted stage then
  applied the patch and began routing.
- 22:55: stopped (the process group of ``make signoff`` killed), with the
  ECO level's route 13 minutes into its first pass at 29.8 GB.

Nothing else ran on the machine beside it but the shell that watched it.

Stage times (seconds)
---------------------

.. code-block:: text

   release 1.0  synthesis 421, floorplan 174, placement 561, legalization 320,
                tree 424, global route 731, detailed route 7,612, leaves 4,837,
                ECO 1,282, final 604
   ECO level    resynthesis 392, patch 83, routing stage stopped after 13 min
   release 1.2  synthesis 422, floorplan 176, placement 548, legalization 318,
                tree 1,146, global route 803 (then waiting)
   release 1.3  synthesis 372, floorplan 213, placement 704, legalization 347,
                tree 1,513, global route 1,028 (then waiting)

Release 1.0's flow took 4 h 43 min from the start of ``make signoff`` to its
final database, with releases 1.2's and 1.3's stages to global route beside
it for the first two hours. Its detailed route and leaves took 2.7 and 2.4
times as long as in run rebuild-1 (2,859 and 2,057 s, on a 15-core AMD EPYC
machine).

What was left
-------------

When the run stopped, these had not run. The times are the last ones
measured, in the runs named; those of run clean-8 were on a faster machine
(AMD EPYC, 4,890 BogoMIPS), where release 1.0's detailed route took 4,199 s:

.. code-block:: text

   ECO level    route 2,106, timing 282, finish 399                  (clean-8)
   release 1.2  detailed route 4,528, ECO 329, leakage recovery 318, final 742  (rev3-1's build)
   release 1.3  detailed route 4,224, ECO 458, leakage recovery 250,
                repeater stage 4,263, final 582                      (rev3-1, rev3-repeat-9)
   whole runs   1,602 s for release 1.3 alone on 10 threads (rev3-3); make signoff
                runs them on 4 threads, two levels at a time, beside the views and our checks

With the detailed routes one at a time, the routes still to come sum to
4.2 hours as last measured (the ECO level's on the faster machine), the
other stages to 0.9 hours, on top of the 5 h 04 min that this run had
spent, and the four whole runs, the views and our checks come after
them: about 12 hours in all on this machine, against the plan's 5 hours and
the eight hours that a run can last here. Release 1.0's router at 35 to 37
GB leaves no room for a second detailed route beside it, and the ECO
level's route peaked at 37.5 GB in run eco1-1 (``runs/eco1.rst``) and
29.8 GB in its first pass here; releases 1.2's and 1.3's routes peaked at
17.8 and 17.6 GB, and the repeater stage's at 18.4 GB (logs of run rev3-1's
build), so those two levels could route side by side, which ``make
signoff`` does not do.

What this shows
---------------

- ``make signoff`` of commit 68faea5 ran from an empty folder through
  release 1.0's finish and the stages named above without an error.
- It does not show that release 1.0's final database is the one of runs
  clean-7 and clean-8, since no check ran on it.

CI replica
----------

Run ci-15: ``make test`` on a clean clone of commit 83eca1b, which lands
this record, with an empty HOME: passed in 1,402 s.
