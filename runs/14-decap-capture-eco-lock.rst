14: decap at 1,400 pF, an early capture band, and ECO rounds that keep the base in place
=======================================================================================

Three changes to the 1.1 base and its ECO followed record 13: the decap size of the review's
finding V8, a trial of clocking the capture band early against the hold-buffer target, and
the seven moved cells of the ECO trial in record 11. Each build ran the flow from synthesis
through the repair rounds. Figures are from ``make clock-report``, the repair rounds' own
lines and, for power, sign-off's power check run alone (``signoff run --only power``).

Decap
-----

The plan's Decoupling cells section now counts 60% of the cells' charge and half of the
macros' at the clock edge, which gives 1,400 pF. The rows take it with 40% of the free sites of
every bin still plain (``make decap-report``, build 9):

.. code-block:: text

   sky130_fd_sc_hd__decap_12    19529    293216.2   1091.67                 73.330                 63.276
   sky130_fd_sc_hd__decap_8      6629     66353.6    226.05                 22.765                 21.478
   sky130_fd_sc_hd__decap_6      3532     26515.4     82.30                 11.563                 11.444
   total                        29690    386085.3   1400.02                107.657                 96.198
   Free sites left plain: 2130249 of 2438821 (87.3%), with 308572 under decap.
   Smallest plain share in a 50.0 um bin: 38.5% at x 510-560 um, y 411-461 um, over 1607 bins.

The columns are cells, area, capacitance and the Liberty leakage at ss and tt. The global route
stage left at least 40.0% plain in every bin; the repair rounds after routing took the share
of one bin down to 38.5%. The repair rounds started from the same slacks as with 750 pF and
added 5 more hold buffers. The picture is ``14-decap.png``, with the decap highlighted.

An early capture band
---------------------

107 of the 509 hold chains of build 6 start at ``core_obs`` inputs. Their minimum input delay
counts from the mean clock arrival, the capture flops sit at the mean, and the 5% derates on
the two diverging clock paths cost about 0.1 ns at ff. At ff, 96 of the 160 inputs needed
delay to reach the 0.05 ns margin, and a capture band 0.1 ns before the mean would have needed
none. Sign-off holds port registers within 0.5 ns of the mean, so the band was balanced toward
0.2 ns before the mean at ss, with leaves and twigs of its own.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Mean at ss (ns)
     - Skew at ss (ns)
     - Tree buffers
     - Hold buffers
     - Result
   * - 6
     - kept tree of record 10
     - 2.640 and 2.594
     - 0.512 and 0.454
     - 527
     - 509
     - tree power 10.44 mW
   * - 7
     - capture band in leaves and twigs of its own, its twigs on branches
     - 2.856 and 2.787
     - 0.351 and 0.501
     - not counted
     - 411
     - the band arrived only 0.045 ns early, and a ``clkbuf_4`` leaf resized in the first
       repair round gave 154 ps of clock pin slew at tt
   * - 8
     - as 7, its twigs on the trunks, and no size may leave a clock pin over 0.24 ns at ss
     - 2.790 and 2.808
     - 0.421 and 0.440
     - 584 (65 ``clk_core`` pads)
     - 322
     - band 0.115 ns early; tree power 10.85 mW, total 61.09 mW
   * - 9
     - build 6's tree with the slew limit of 8 and 1,400 pF of decap
     - 2.643 and 2.596
     - 0.510 and 0.454
     - 527
     - 514
     - kept

Build 8 met neither the skew nor the hold-buffer target, and moved the delay, buffer and power
targets further off, so the trees stay as in build 6. The router's own command for evening out
standing trees changed no cell of build 9's placed trees (``tools/README.rst``). The slew limit
is kept: the tree buffers of build 9 have the names and sizes of build 6's, and the small
changes in arrival come from the routing beside the new decap.

ECO rounds
----------

The moved cells of the trial in record 11 were traced by printing the place of each one after
every step of a round. On the base repair round of build 8, three cells (``rebuffer2041``,
``rebuffer5566`` and a register, ``u_regs.g_wide[44].word_q[5]``) stood still through setup
repair and moved during the hold repair of shift mode, the register by 10.9 um, although the
repair runs with cell moves skipped:

.. code-block:: text

   WHERE after_setup: ... {word_q[5]$_DFF_P_:sky130_fd_sc_hd__sdfxtp_1:18400 1498720:PLACED}
   WHERE after_hold:  ... {word_q[5]$_DFF_P_:sky130_fd_sc_hd__sdfxtp_1:18400 1487840:PLACED}

The hold repair moves neighbours to make room for its buffers. A trial with every placed cell
locked during the hold repair moved none, and added buffers instead of resizing. The ECO rounds
now lock the start's cells while hold and slew are repaired. The repairs also place their cells
in plain sites only, so no new cell had ever landed on decap and the decap clearing had never
run. The rounds now take the decap out during the repairs and put back each decap cell that no
new or changed cell covers. The base's own repair rounds do neither (``ECO_FROZEN=0``), since
the base is not frozen; their results are unchanged.

On build 9, at 12.02 ns with the hold margin raised to 0.15 ns (``make eco-trial``), before
and after:

.. code-block:: text

   eco round 1: repaired, 177 added, 0 removed, 178 resized, 8 moved, 0 decap cells cleared; ...
   eco round 1: repaired, 353 added, 0 removed, 0 resized, 0 moved, 248 decap cells cleared; ...
   eco round 2: nothing to repair; setup ss WNS +1.825 TNS 0.000, hold ss WNS +0.510 TNS 0.000, hold ff WNS +0.150 TNS 0.000 ns
   eco_changes: PASS, 353 of 28758 base instances touched (1.227%), limit 3%

With decap put into every plain site of six or more first (``make eco-trial-dense``, 176,679
trial decap cells), the round cleared decap under its cells and still routed clean. Before the
decap was taken out during the repairs, the same case added only 41 buffers and stopped short
of the margin:

.. code-block:: text

   eco round 1: repaired, 353 added, 0 removed, 0 resized, 0 moved, 360 decap cells cleared; ...
   eco-trial-dense: the round cleared 360 decap cells under its new cells and routed clean

``make eco`` itself found nothing to repair on build 9, as on build 6:

.. code-block:: text

   eco round 1: nothing to repair; setup ss WNS +1.846 TNS 0.000, hold ss WNS +0.264 TNS 0.000, hold ff WNS +0.051 TNS 0.000 ns

Sign-off of build 9
-------------------

``make record`` ran in the working folder on build 9 and wrote the figures of both revisions to
``runs/signoff.csv``. The base passed whole. The ECO passed every check but the two that stand
in ``signoff/pending`` with reasons starting ``tool:``, as in record 12, because its DEF again
equals the base's.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 160 s
   PASS  clocks       16 of 16 items passed, 255 s
   PASS  lvs          10 of 10 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1741 s
   SIGNOFF PASS keighley_trc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  frozen       0 of 1 items passed, 17 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  lvs          10 of 10 items passed, 1004 s
   PASS  drc          3 of 3 items passed, 1669 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN keighley_trc_eco (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt, levels, faults, record

Against the first 1.1 build (record 12) and release 1.0 (run 09):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 base, ECO
     - 1.1 first build, base and ECO
     - 1.1 build 9, base and ECO
   * - Setup WNS at ss (ns)
     - +2.269, +1.870
     - +2.017, +1.849
     - +2.014, +1.846
   * - Hold at ss, ff (ns)
     - +0.370 and +0.043, +0.370 and +0.060
     - +0.261 and +0.053, same
     - +0.264 and +0.052, same
   * - Power (mW)
     - 58.41, 59.94
     - 60.86, 62.48
     - 60.86, 62.49
   * - Tree power (mW), sign-off's table
     - 8.45
     - 10.44
     - 10.44 (base), 10.86 (ECO, at 12.02 ns)
   * - IR drop
     - 0.067%, 0.069%
     - 0.073%, 0.076%
     - 0.073% (1.32 mV), 0.076% (1.37 mV)
   * - Decap
     - none
     - 750.0 pF, 16,135 cells
     - 1,400.0 pF, 29,690 cells
   * - Hold buffers, tree buffers
     - 270, 710
     - 509, 527
     - 514, 527
   * - DRC, LVS (s), sign-off's check times, base
     - 1,301, 775
     - 1,288, 745
     - 1,741, 975
   * - DRC, LVS (s), ECO
     - not kept
     - 1,322, 732
     - 1,669, 1,004

The DRC and LVS times stay within 1.5 times those of run 09 (1,951 s and 1,162 s). The KLayout
deck itself ran from 05:11:00 to 05:32:24 on the base (1,284 s, from the times of its files);
sign-off's figure also holds the time that the check waited for the checked GDS. Utilization
is unchanged, 45.7% placed and 46.0% routed (``make check-floorplan-routed``), since decap is
left out of it. The routed picture is ``14-routed.png``.

Flow against sign-off
---------------------

``make timing-compare`` on build 9, with sign-off's parasitics and case analysis of the record
run, agrees within 1 ps in every mode and corner, on the same endpoints (the worst setup at
``u_capture.obs_trigger_q[89]`` and the worst hold at ``u_capture.obs_trigger_q[73]`` in func,
and the shift-mode path into ``u_axi_slave.wdata_q[29]`` at ff):

.. code-block:: text

   timing_compare: func ss_100C_1v60 setup: flow 2.0135 ns, sign-off 2.0141 ns, -0.6 ps
   timing_compare: func ss_100C_1v60 hold: flow 0.2647 ns, sign-off 0.2643 ns, +0.4 ps
   timing_compare: func ff_n40C_1v95 hold: flow 0.0550 ns, sign-off 0.0550 ns, +0.0 ps
   timing_compare: shift ff_n40C_1v95 hold: flow 0.0521 ns, sign-off 0.0524 ns, -0.3 ps
   timing_compare: 12 comparisons, 0 over 10 ps, table in build/timing_compare/comparison.rst

Not checked
-----------

The trials' databases were not signed off. The ECO revision again equals the base, so sign-off's
frozen check still stops on it (the two ``tool:`` rows in ``signoff/pending``).
