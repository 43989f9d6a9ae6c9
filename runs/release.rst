Release sign-off
================

Release 1.1 (L10, T11)
----------------------

L10 and T11 are the sign-off of release 1.1, commit ``49539d0``: one ``make
signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` on a clean clone of
that commit, with its build folder empty at the start and nothing else
running on the machine. It rebuilt both levels from the committed files (the
build's files are dated 04:41 to 04:46, five minutes), ran the sign-off
command with the release bars on the partition (25 minutes) and then on the
top (78 minutes), six jobs at a time, and then the project's checks
(``make checks``, 9 minutes). It exited 0 after 1 hour 56 minutes 34
seconds, with at most 16.5 GB resident in one process. The GDS of both levels
is byte for byte that of L8/T8 (MD5 ``1aa118f8...`` for the partition,
``6a8836b4...`` for the top, the same in the working tree), so the layouts are
those of releases 1.0 and 1.1 alike. Against release 1.0 the commit adds the
run of the surviving mutants at the ports (``tests/survivors``, part of
``make checks``) and text; the design, the bench and the constraints are
unchanged.

.. code-block:: text

   signoff 1.6d: rxeq_lane (block, asap7)
   PASS  lvs          7 of 7 items passed, 183 s
   PASS  slack        36 of 36 items passed, 268 s
   PASS  corners      11 of 11 items passed, 268 s
   PASS  bench        17 of 17 items passed, 748 s
         note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   PASS  sdc          22 of 22 items passed, 799 s
   PASS  routing      6 of 6 items passed, 842 s
   PASS  coverage     3 of 3 items passed, 992 s
   PASS  ir           2 of 2 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1240 s
         note: the deck ran on 36 of the die's 153 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1532 s
   N/A   antenna      the kit has no antenna rules
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rxeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff 1.6d: rxeq_top (block, asap7)
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  lvs          7 of 7 items passed, 918 s
   PASS  slack        42 of 42 items passed, 919 s
   PASS  bench        20 of 20 items passed, 1497 s
         note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
   PASS  routing      5 of 5 items passed, 1804 s
   PASS  power        8 of 8 items passed, 1853 s
         note: each rxeq_lane counts with the 29.16 mW of its own run
   PASS  ir           2 of 2 items passed, 2109 s
   PASS  gatesim      24 of 24 items passed, 2794 s
   PASS  sdc          25 of 25 items passed, 3151 s
   PASS  drc          3 of 3 items passed, 4445 s
         note: the deck ran on 190 of the die's 950 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4648 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   survivors: PASS, the five mutants leave every output unchanged in all twelve runs and the control changes them

Both levels' figures are those of L9 and T10. Partition: setup +21.1 ps
(func, slow), hold +9.3 ps (fast), static drop 0.70%, 29.16 mW, mutants 28 of
30 over all modules and 17 of 20 in control logic (3 more proved
equivalent), coverage 100% of lines and 99.3% of branches. Top: setup +4.3 ps,
hold +11.1 ps, static drop 1.46% on VDD and 1.47% on VSS, 270.17 mW with the
four partitions (an estimate: the SRAMs' power is their datasheet figure),
646,694 um of wire, mutants 26 of 30 and 18 of 20, coverage 99.5% of lines
and 98.3% of branches. The survivors named are the same eleven as in L9 and
T10. The project's checks all passed: the physical figures of both levels,
flat timing, clock trees and Gray buses in both modes at both corners, the
scan shift through all nine chains, the four-state start-up and the
survivors' run at the ports (84 simulations in 83 s).

The bench's runs took 51 s in the partition's run and 63 s in the top's,
against the 40 s of the design description (``signoff/pending``,
``bench_time``).

A second ``make signoff`` with the release bars, on a clean clone of commit
``e68e8dd`` (release 1.1 with records added) on a machine loaded with other
work, was reported with the next job: ``SIGNOFF PASS`` at both levels and the
project's checks passed, with the figures above (top setup +4.3 ps and hold
+11.1 ps, flat timing +0.9 ps). It took 3 hours 23 minutes at six jobs, and the
bench's runs logged 108 s there. Its logs are not kept here, and it was not
repeated.

Release 1.0 (L9, T9, T10)
-------------------------

L9 and T9 are the sign-off of release 1.0: ``make signoff THREADS=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` on a clean clone of commit
``28f41c9``, with its build folder empty at the
start. It rebuilt both levels from the committed files (12 minutes at eight
threads), ran the sign-off command with the release bars on the partition and
then on the top, four jobs at a time, and then the project's checks
(``make checks``). The GDS of both levels is byte for byte that of L8 and T8
(same MD5 sums as a rebuild in the working tree), so L9 and T9 are the same
layouts judged again.

The release bars leave nothing open: a check that fails under a
``signoff/pending`` row fails the run, and extra benches would not count for
mutants (the project has none). The rows of ``signoff/pending`` are the
project's own (cell counts, outline, bench weaknesses) and key no check of
the command.

Partition (L9)
~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 158 s
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    8 of 8 items passed, 344 s
   PASS  equiv        5 of 5 items passed, 484 s
   PASS  routing      6 of 6 items passed, 756 s
   PASS  slack        36 of 36 items passed, 885 s
   PASS  corners      11 of 11 items passed, 885 s
   PASS  constrained  19 of 19 items passed, 1468 s
   PASS  clocks       22 of 22 items passed, 1468 s
   PASS  sdc          22 of 22 items passed, 1468 s
   PASS  exceptions   3 of 3 items passed, 1468 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  bench        17 of 17 items passed, 1547 s
         note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1787 s
         note: the deck ran on 36 of the die's 153 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2101 s
   PASS  mutants      2 of 2 items passed, 2508 s
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rxeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +21.1 ps (func, slow) and hold +9.3 ps (fast), static drop 0.70%
(4.9 mV), power 29.16 mW in the bench's workload, 315,826 um of wire and no
router violation. Mutants caught: 28 of 30 over all modules and 17 of 20 in
control logic; the survivors are those of ``signoff/pending``,
``bench_mutant_reach``, and three in control logic that the run names
(the core reset synchronizer's output and first stage held at 1, and the
weight registers' attach held at 1). Coverage 100% of lines and 99.3% of
branches. The run took 42 minutes.

Top (T9)
~~~~~~~~

The top's run read the partition's run L9 for its levels check.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    7 of 7 items passed, 602 s
   PASS  grid         7 of 7 items passed, 880 s
   PASS  lvs          7 of 7 items passed, 903 s
         note: traced to their pins, and not checked inside: rxeq_lane
   PASS  electrical   13 of 13 items passed, 1223 s
   PASS  slack        42 of 42 items passed, 1229 s
   PASS  corners      11 of 11 items passed, 1229 s
   PASS  routing      5 of 5 items passed, 1803 s
   PASS  power        8 of 8 items passed, 1982 s
         note: each rxeq_lane counts with the 29.16 mW of its own run
   PASS  ir           2 of 2 items passed, 2589 s
         note: static, with ideal supplies: VDD at the 405 points of power.sources; VSS at the 414 points of power.sources
   PASS  macros       15 of 15 items passed, 2630 s
   PASS  rtl          7 of 7 items passed, 2684 s
   PASS  bench        20 of 20 items passed, 2840 s
   PASS  exceptions   3 of 3 items passed, 3708 s
   PASS  clocks       16 of 16 items passed, 3709 s
   PASS  constrained  19 of 19 items passed, 3709 s
   PASS  sdc          25 of 25 items passed, 3711 s
   PASS  gatesim      24 of 24 items passed, 4215 s
   PASS  drc          3 of 3 items passed, 7085 s
         note: the deck ran on 190 of the die's 950 windows; --seed draws others
         note: 168812 markers lie in 17 rules that stock blocks break too, and are not judged
   N/A   antenna      the kit has no antenna rules
   PASS  mutants      2 of 2 items passed, 7285 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       17 of 19 items passed, 0 s
         fail cell_area_um2: 14367, recorded as 14039 (within 281)
         fail power_mw: 270.17, recorded as 153.81 (within 3.08)
   SIGNOFF FAIL rxeq_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed, and the run failed only on ``record``,
which compares the run's main figures with ``runs/signoff.csv``. The top's
record was written from T7 by runs of parts: its cell area is that of the
grid before T8 (the denser M6 to M8 straps of T8 added 2.3% of standard-cell
area in taps and repair), and its power was written by a run that had no
finished partition run beside it, so it counted the top's own 153.8 mW
without the four partitions. A whole run with the partition's run beside it
counts each partition with the 29.16 mW of that run, 270.17 mW in all.

The fix is the record, not the design: the top's figures were written again
from this layout, by ``--record`` runs of their own (``placement``,
``routing``, ``slack`` and ``power``, the last beside the run L9, so that it
counts the partitions), and the top's release run was repeated (T10,
below).

The worst setup slack is +4.3 ps at the slow corner in ``func`` (the
``crst_n`` maximum delay to ``u_lane3``) and the worst hold slack +11.1 ps at
the fast corner. The static drop is 1.46% on VDD and 1.47% on VSS. The
constraint checks, whose audit timed out in T8, passed 3,711 s into the run;
a run of those four checks alone at two jobs, beside L9, on the same layout
in the working tree, passed them too (5,557 s). The mutants caught are 26 of 30 over
all modules and 18 of 20 in control logic. The run took 2 hours 1 minute.

Top (T10)
~~~~~~~~~

``signoff run signoff/rxeq_top.toml -j 6 --release`` in the same clone, pulled
to commit ``cf74755`` (the record alone changed), with L9 as the partition's
run and the build of T9 (no input changed, so nothing was rebuilt).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 563 s
   PASS  slack        42 of 42 items passed, 632 s
   PASS  corners      11 of 11 items passed, 640 s
   PASS  lvs          7 of 7 items passed, 890 s
   PASS  bench        20 of 20 items passed, 1437 s
         note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        8 of 8 items passed, 1578 s
         note: each rxeq_lane counts with the 29.16 mW of its own run
   PASS  routing      5 of 5 items passed, 1931 s
   PASS  ir           2 of 2 items passed, 2079 s
   PASS  rtl          7 of 7 items passed, 2220 s
   PASS  clocks       16 of 16 items passed, 2610 s
   PASS  exceptions   3 of 3 items passed, 2610 s
   PASS  constrained  19 of 19 items passed, 2610 s
   PASS  sdc          25 of 25 items passed, 2611 s
   PASS  gatesim      24 of 24 items passed, 3031 s
   PASS  drc          3 of 3 items passed, 4540 s
         note: the deck ran on 190 of the die's 950 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4779 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are those of T9: setup +4.3 ps, hold +11.1 ps, static drop
1.47% at the worst rail, power 270.17 mW with the four partitions (an
estimate: the SRAMs' power is their datasheet figure), 646,694 um of wire,
no router violation, mutants 26 of 30 and 18 of 20, coverage 99.5% of lines
and 98.3% of branches. The bench's runs took 53 s. The run took 1 hour
20 minutes at six jobs.

With L9 this is release 1.0: both levels signed off with the release bars on
the layouts of commit ``e1a2735``. Two things stand apart from the verdicts:
the drc check judges a sample of windows (36 of 153 in the partition, 190 of
950 at the top), and the kit has no antenna rules, so ``antenna`` is N/A at
both levels.
