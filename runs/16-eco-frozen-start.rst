16: the ECO's frozen check on a start database
===============================================

Records 12 to 15 left the 83.2 MHz revision of release 1.1 open on two rows of
``signoff/pending``: sign-off's frozen check stopped with ``frozen.start is the final layout
itself``, because the ECO rounds repair nothing on this base and the ECO's DEF equals the
base's byte for byte, and the touched-share goal, which takes its figures from that check,
stopped with it. Both rows were tried again on sign-off 1.6d, with the same results. The layout
is that of build 9 (record 14), unchanged.

Cause and fix
-------------

The start of the frozen table was the base DEF. Sign-off also takes a database as the start,
but reading the router's own ``.odb`` stops on its schema::

   error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

``make eco`` now also writes ``build/eco/start/keighley_trc.odb`` with ``eco/start_database.tcl``,
which reads the base DEF in OpenROAD and writes the database again, and the table's start is
that database. The check then compared every key:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 256 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The first try kept the table's exception for the decap cells and failed on it::

   fail listed: 1 frozen.except names that match no change: decap_*

To see whether an ECO that clears decap needs the exception, the frozen check ran alone
(``--only frozen``, a configuration outside the project) on the trial round of ``make eco-trial``,
which adds 353 buffers and clears 248 decap cells under them. Without the exception it passed,
with 353 cells added and none removed, resized or moved, so the check does not count decap as
a change. The exception is taken out of the ECO's table, and the plan's Timing ECO section and
review rows U4 and V9 say so.

Both ``tool:`` rows are gone from ``signoff/pending``, which is now empty.

Sign-off of the ECO revision
----------------------------

``signoff run signoff/keighley_trc_eco.toml --record`` on the build of record 14:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 256 s
   PASS  power        4 of 4 items passed, 285 s
   PASS  ir           2 of 2 items passed, 570 s
   PASS  lvs          10 of 10 items passed, 922 s
   PASS  drc          3 of 3 items passed, 1503 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS keighley_trc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 14
     - This run
   * - Verdict
     - FAIL, frozen and the touched-share goal open
     - PASS
   * - Setup at ss, TNS
     - +1.846 ns, 0
     - +1.846 ns, 0
   * - Hold at ss, at ff
     - +0.264, +0.052 ns
     - +0.264, +0.052 ns
   * - Power, IR drop
     - 62.49 mW, 0.076% (1.37 mV)
     - 62.49 mW, 0.076% (1.36 mV)
   * - Touched share (sign-off's goal)
     - not measured
     - 0
   * - DRC, LVS time
     - 1,669 s, 1,004 s
     - 1,503 s, 922 s

The record wrote the goal's figure ``eco_touched_share`` into ``runs/signoff.csv``. The base was
not signed off again in this run, since nothing that it reads changed.
