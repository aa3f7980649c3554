Pre-route correlation
=====================

The flow repairs the carrier-recovery block on estimated parasitics at placement, after the
clock tree and after global routing, and signs it off on OpenRCX extraction of the routed
wires. The repair is only as good as the estimate, so the specification sets two targets on
both routed levels (``cr_slice`` on M1 to M5 and ``cr_top`` on M1 to M7):

* Correlation. For 95% of the nets over 40 um, the estimated wire delay is within 10% of the
  extracted one, and the total net capacitance is within 5%.
* Stage margins. The WNS at placement, clock tree and global route, less that stage's setup
  margin, predicts the routed WNS within 20 ps.

This page describes how you measure both, how the per-layer RC factors and the margins of
the technology set-up are derived from the measurement, and what is left open.

Running the checks
------------------

Run both from the repository root on a routed level:

.. code-block:: sh

   LEVEL=cr_slice openroad -no_init -no_splash -exit scripts/correlation.tcl
   python3 scripts/stage_margins.py cr_slice

The correlation takes about a minute on ``cr_slice`` with two threads. Both exit non-zero
when a target is missed, when an input is missing or cannot be read, and when the inputs
come from different runs (a checkpoint or metrics file older than the stage before it).
The correlation's summary line reads
``correlation: LEVEL delay X% of N nets within 10%, capacitance ratio Y``, and its full
report is written to ``correlation.rpt``.

.. list-table:: Environment of the checks
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``LEVEL``
     - none
     - level to measure (``stage_margins.py`` also takes it as its argument)
   * - ``LEVEL_DIR``
     - ``build/LEVEL``
     - checkpoints, ``6_final.spef`` and ``reports/*.metrics``
   * - ``TECH_DIR``
     - ``build/tech``
     - ``asap7.tcl`` (margins) and ``rc.tcl`` (pre-route RC)
   * - ``RC_FILE``
     - ``TECH_DIR/rc.tcl``
     - pre-route RC to try, for example a proposed set of factors
   * - ``EXTRACTED_SPEF``
     - ``LEVEL_DIR/6_final.spef``
     - extraction to compare against
   * - ``CORRELATION_DIR``
     - ``build/correlation/LEVEL``
     - estimates, net tables and ``correlation.rpt``
   * - ``CORRELATION_PROBES``
     - 1
     - 0 skips the per-layer length estimates and the fit columns of the report

What is compared
----------------

The estimate is the one the flow repairs on after global routing. The script opens
``5_1_grt.odb`` with the slow-corner Liberty, sources ``rc.tcl`` and writes
``estimate_parasitics -global_routing`` to a SPEF. The nets of that checkpoint are the
final ones, because only fill is added after it. The placement estimate (``set_wire_rc``) is
written and reported as well, for information. The extraction is ``6_final.spef``, which
``flow/route_final.tcl`` writes with the platform's OpenRCX rules.

Every signal net whose routed length is over 40 um is compared. The length is the sum of
the detailed-route wire segments of ``6_final.odb``, not the pin box. Clock nets are left
out, and nets without exactly one driver are counted and left out.

For each net the script compares:

* Total capacitance, coupling included, from the net's SPEF header. The target figure is
  the ratio of the summed estimate to the summed extraction.
* Wire delay, the Elmore delay from the driver to the slowest load of each SPEF network.
  The loads carry their Liberty pin capacitance, and coupling capacitance is grounded as
  the timer grounds it. A network with a loop is solved instead of walked.
* Total resistance, for the fit only.

The estimate's SPEF leaves out the half-segment capacitance at pin nodes, although its
header total and the timer count it. The script puts the difference back on the pin nodes
in proportion to the resistance of each pin's segment, so that the estimated delay is not
short by that load.

For the per-layer fit, the script also needs the length that the estimate itself puts on
each layer. It repeats the global-route estimate once per layer with that layer at 1 kohm/um
and 1 fF/um and every other layer and cut at zero, so that each net's estimated capacitance
in fF is its length on the layer in um. The routed length on each layer and the cut count
come from the wires of ``6_final.odb``.

Figures
-------

Every figure below comes from an earlier routed copy at 44.5% utilization, built on commit
fbae060, with its own technology set-up. The top level was not routed yet. On that copy 613
signal nets are over 40 um.

.. list-table:: Estimate against extraction, ``cr_slice``
   :header-rows: 1

   * - estimate
     - delay within 10%
     - median delay error
     - capacitance ratio
     - resistance ratio
   * - global route, platform RC
     - 51.9%
     - +4.3%
     - 1.228
     - 1.091
   * - global route, fitted RC
     - 54.3%
     - +0.2%
     - 1.004
     - 1.160
   * - placement, platform RC
     - 15.8%
     - -11.2%
     - 1.133
     - 0.788

With the platform's figures the global-route estimate carries 23% more capacitance than
extraction, so it fails the capacitance target. The fitted factors bring the ratio to 1.004.
The delay target is missed with both sets, by a wide margin.

The current copy (run r07, 53.3% utilization, on the outline of commit 2fe3a02) was
measured again with both sets. The factors were fitted on the earlier copy and not on this
one, and they hold for capacitance:

.. list-table:: Estimate against extraction, ``cr_slice`` of run r07, 578 nets
   :header-rows: 1

   * - estimate
     - delay within 10%
     - capacitance ratio
   * - global route, platform RC
     - 50.7%
     - 1.235
   * - global route, fitted RC (this script only)
     - 56.1%
     - 1.006
   * - placement, platform RC
     - 14.9%
     - 1.121

The flow itself still runs on the platform's figures. The factors change the estimate of
every stage of both levels, so applying them means rebuilding both levels, which was not
done with the runs that the README reports.

.. list-table:: Layers of the compared nets, platform RC (r in ohm/um, c in fF/um)
   :header-rows: 1

   * - layer
     - routed um
     - estimated um
     - platform r
     - extracted r
     - platform c
     - extracted c
   * - M2
     - 9,641
     - 13,737
     - 46.2
     - 30.0
     - 0.185
     - 0.170
   * - M3
     - 18,835
     - 18,770
     - 36.3
     - 31.2
     - 0.154
     - 0.152
   * - M4
     - 12,179
     - 10,813
     - 20.3
     - 17.9
     - 0.189
     - 0.140
   * - M5
     - 5,256
     - 5,351
     - 19.3
     - 18.4
     - 0.172
     - 0.127

The extracted r and c are least-squares figures per um of routed wire over the 613 nets,
and extraction gives 17.6 ohm per cut over 48,732 cuts. Extraction gives M4 and M5 about 26%
less capacitance than the platform's figures. The estimate puts 42% more length on M2 than
the router does, mostly because it draws the pins' connections to their global-route cells
on M2.

Fitted factors
--------------

The factors scale the platform's ``set_layer_rc`` figures and are derived in three steps
from the run with the platform's figures:

#. The capacitance factors are fitted by least squares so that each net's extracted total
   capacitance matches the estimate's layer lengths times the scaled capacitance.
#. The resistance factors are fitted the same way to each net's total resistance, with one
   factor for all cuts. With both sets the estimate matches extraction in total
   capacitance (1.006) and resistance (1.003), but its Elmore delay is 13.3% short at the
   median. OpenRCX can put most of a segment's coupling on one of its nodes (13.0 of the
   17.8 fF of ``net3309`` sit at the far end of its long M4 segment), while the estimate
   splits each segment's capacitance between both ends, so the extracted network is
   slower for the same R and C.
#. Scaling every resistance scales every Elmore delay by the same factor. A scale of 1.155
   gives the largest share of nets within 10% (55.1%), so the resistance factors of step 2
   are multiplied by it.

.. list-table:: Fitted factors on the platform's figures
   :header-rows: 1

   * - layer or cut
     - resistance
     - capacitance
   * - M2
     - 1.04
     - 0.84
   * - M3
     - 1.03
     - 0.85
   * - M4
     - 1.15
     - 0.77
   * - M5
     - 1.14
     - 0.76
   * - V1 to V4
     - 1.08
     - none
   * - M1, M6 to M9, V5 to V8
     - 1.00
     - 1.00

The specification lets the set-up, which is built from the installed kit, only remove or
tighten. The resistance factors make the estimate more pessimistic. The capacitance factors
make it less pessimistic, and so does their product on each layer (0.87 to 0.89). This is
still a correlation fit and not a loosening for three reasons. The reference is the kit's
own OpenRCX rules, read in place, so the set-up is still built from the installed kit and
from nothing else. Routed timing is computed on that extraction, which the factors do not
touch, and no limit of the kit changes. And the fitted estimate stays on the extraction
rather than below it, at a capacitance ratio of 1.004 and a median delay error of +0.2%.
M1 carries only pin access, and M6, M7 and cuts V5 to V8 are not used by ``cr_slice``, so
they keep the platform's figures until ``cr_top`` is routed and measured.

The delay target cannot be reached with layer factors. After the fit, the ratio of
estimated to extracted delay still spreads from 0.81 to 1.31 between the 5th and 95th
percentile of the nets, and the best scale leaves 55% of them within 10%. The spread comes
from the nets, not the layers. The per-net capacitance ratio alone spreads from 0.85 to 1.53,
because the local wiring density that sets the coupling is unknown before detailed routing.
445 of the 613 nets have seven pins or more, and their slowest load depends on the tree
that each router builds. Meeting the target needs a per-net model of coupling and topology,
or a target on path delay rather than on each net.

Stage margins
-------------

``stage_margins.py`` reads ``wns_ps`` of ``3_place.metrics`` and ``setup_ss_ps`` of
``4_cts.metrics``, ``5_1_grt.metrics`` and ``6_final.metrics``, and the margins
``tech_setup_margin`` of ``asap7.tcl``. For each stage it prints the WNS, the margin, their
difference and how far that lies from the routed WNS.

On the earlier copy the routed WNS at the slow corner is 32.3 ps, and every stage saw a
worse WNS than that. Run r07 repeats the pattern: 1.4, 27.8 and 9.0 ps at placement, tree and
global route against 30.3 ps routed, differences of -88.9, -32.5 and -36.3 ps with the
present margins. With the fitted RC the global-route WNS of the same checkpoint rises from 11.9
to 28.3 ps. The placement and tree stages move by only 0.1 ps, because their estimate uses
``set_wire_rc``.

.. list-table:: Setup margins against the routed WNS of 32.3 ps
   :header-rows: 1

   * - stage
     - WNS (ps)
     - margin (ps)
     - difference (ps)
     - proposed margin (ps)
     - WNS with fitted RC (ps)
     - difference (ps)
   * - placement
     - 9.1
     - 60
     - -83.2
     - 0
     - 9.0
     - -23.3
   * - clock tree
     - 29.5
     - 30
     - -32.8
     - 5
     - 29.4
     - -7.9
   * - global route
     - 11.9
     - 15
     - -35.4
     - 5
     - 28.3
     - -9.0

The proposed margin is the measured loss from the stage to the routed WNS, which is below
zero at every stage, raised to zero, plus 5 ps at the tree and global route. The 5 ps is the
path error left in the fitted estimate, which is 4.0 ps of setup at the slow corner and 5.0
ps of hold at the fast corner (7.2 ps estimated against 2.2 ps routed). Placement still
misses the 20 ps target by 3.3 ps, on the safe side. Meeting it would need a margin below
zero, which is not proposed from one run.

Note that the margins are also the targets of the repair steps. The tree's repair stopped at
29.5 ps because its margin was 30 ps, and that set most of the routed WNS. With smaller
margins the next routed WNS will be lower, so you must measure the margins again on that
run.

Checks of the checks
--------------------

Each script has a case that must fail, run from the repository root on a routed level:

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - expected failure
   * - ``bash tests/cases/correlation_bad_net.sh``
     - the net of largest capacitance removed from a copy of ``6_final.spef``
     - ``routed nets missing from the extraction``
   * - ``bash tests/cases/stage_margins_bad_key.sh``
     - ``setup_ss_ps`` removed from a copy of ``5_1_grt.metrics``
     - ``5_1_grt.metrics: no setup_ss_ps``

Both take ``LEVEL``, ``LEVEL_DIR`` and ``TECH_DIR`` like the checks, and print ``PASS`` when
the check failed for the expected reason.

What was not measured
---------------------

* ``cr_top`` was not routed, so M6 and M7 and cuts V5 to V8 have no factors of their own.
* Clock nets and nets up to 40 um are not compared.
* The placement estimate (``set_wire_rc``) was not fitted. Its delay is 11% short of
  extraction at the median.
* The flow extracts one set of parasitics for both corners, so the fit holds at one
  extraction corner.
* The Elmore delay is a first moment. The timer's delay calculation on the same networks
  was not compared.
* The pin-node capacitance restored in the estimate's SPEF is shared out by segment
  resistance, not by the length of each pin's segment.
* Hold margins were not derived, and the setup margins come from one run.
