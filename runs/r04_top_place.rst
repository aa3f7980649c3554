r04: cr_top placed with setup repair
====================================

Commit ae315db with the placement changes described here, ``make place LEVEL=cr_top`` with
eight threads. The copies are the abstract of the placed ``cr_slice`` from r03. Its repair
stage reran once for the changed repair script and wrote an identical database, so
nothing after it was redone. The scan stitch was being reworked at the time of the run, so
the stages after global placement were also run with the stitch of ae315db, which leaves
every flop shifting from its own QN. That second result is the one the table compares with
r03a.

Causes and fixes
----------------

In r03a the placement stage had no setup repair, so the frequency loop's 20-level path from
``u_freq_loop.operand`` to ``measured`` kept the placer's spread. The top now runs
``repair_timing`` after ``repair_design`` down to the 60 ps placement margin. The copy does
not set the switch, so its placement is unchanged.

The flow SDC left ``scan_en`` free and timed it at 1 GHz across the 996 um die, which put
every SE pin of the top's 801 flops into the worst paths. Paths from ``scan_en`` now get ten
cycles for setup, with hold kept on the launch edge, in the flow mode alone. The func
sign-off mode still holds ``scan_en`` at 0 and the shift mode still runs at 10 ns, so neither
sign-off budget changed. Timed with the SDC of ae315db, the final placement still reads::

    retime: wns -674.6 tns -81184.1 failing 306
    retime: -674.6  scan_en  west_s1_x[9]$_DFF_P_/SE

The copies' Liberty sets no slew limit on their pins, so repair left the wrap link into
``u_slice0/west_theta[5]`` as one 290 um wire behind a BUFx5, with 893 ps of slew at the copy.
The flow SDC now sets the kit's 320 ps limit on the whole design, and those links are
buffered.

Global placement piled the top's own logic into the 10 um channels after copies 1 and 2,
and legalization then moved cells up to 54 um and cost the worst path about 70 ps. Soft
placement blockages over the six channels now keep global placement in the central column
and the strips, while repair buffers and legalization can still use the channels. The
largest move fell to 44 um. A region for the frequency loop, NCO and unwrap registers pulled
them into the column too, but the detailed placer treats a region as a fence, so the taps
and the unnamed logic left in the column failed to legalize (DPL-0036).

The die has a 10.152 um east strip, so copy 7's east and scan pins can be reached. It is
now 995.76 um wide.

Results
-------

Placed timing at SS, with the stitch of ae315db except where noted:

.. list-table::
   :header-rows: 1

   * - flow
     - WNS (ps)
     - TNS (ps)
     - failing
     - worst path
   * - ae315db (r03a)
     - -171.5
     - -5,841
     - 141
     - ``u_freq_loop.operand`` to ``measured``
   * - east strip, ``scan_en`` multicycle, setup repair
     - +7.4
     - 0
     - 0
     - ``west_theta[5]`` to ``u_slice0/west_theta[5]``
   * - and the 320 ps slew limit
     - -10.9
     - -21
     - 2
     - ``u_freq_loop.operand[21]`` to ``measured[13]``
   * - and soft blockages in the channels
     - +21.4
     - 0
     - 0
     - ``slice_reset_n`` to ``u_slice7/rst_n``
   * - the same, with the reworked stitch
     - -147.7
     - -181
     - 4
     - ``west_s1_x[4]`` to ``scan_out[0]``

The second and third rows differ in the slew limit and also in a fresh global placement,
and legalization alone moved the worst path by 30 to 70 ps from run to run. With the final
flow, setup repair starts from -165.9 ps (47 endpoints) and leaves +52.0 ps before
legalization::

    cells 8418   cell_area 1009.3   wns_ps 21.4   tns_ps 0.0000
    failing_endpoints 0   endpoints_under_margin 8

With the reworked stitch every failing endpoint is a ``scan_out`` port. Each chain ends on
the east end of its band, up to 750 um from its port on the west edge, and the ports are
cut from ``u_slice7/scan_out``, so the floorplan check fails on ``copy_chains``. The best
other path there is +33.5 ps.

The layout picture is ``cr_top_place.png``. The copies are dark red, taps grey, logic blue,
buffers amber, registers green, and the registers of the frequency loop, NCO and unwrap red.

Top-level scan stitch
---------------------

The copy's stitch of r05 was first run on the top as it stood and ended every chain on
the east end of its band, up to 750 um from its ``scan_out`` pin, so all four failing
endpoints were ``scan_out`` ports (-147.7 ps). The stitch now takes each chain out of the
last copy's ``scan_out[k]`` and walks the top's own 656 flops of ``clk`` from east to west
in eight bands, moving any synchronizer stage off the end, so every chain ends in the west
margin beside its pin. The 145 flops of the ring node run on ``ring_clk``, and a chain keeps
to one clock, so they are left out of the chains for now: they need a chain of their own or
a lockup latch. With the stitch the placed top reads::

    cells 8546   wns_ps 20.3   tns_ps 0.0000   failing_endpoints 0
    check_floorplan: PASS scan_chains 656 flops in chains, 145 of other clocks unchained
    check_floorplan: PASS copy_chains 64 copy scan inputs linked

Not checked
-----------

Fourteen pins, ten of them on repair buffers moved by legalization, are over the 320 ps
slew limit by up to 74 ps, because nothing repairs after legalization. The reset register
``slice_reset_n`` sits in the west margin and reaches copy 7's ``rst_n`` through 14 buffers
over 870 um in one cycle, which is the worst path and varies most from run to run. The
floorplan document still gives the die without the east strip. The clock tree, routing and
hold were not run. ``signoff --early`` passes on both levels (lock, exceptions,
constrained, sdc). ``constraints/cr_slice_flow.sdc`` has the same free ``scan_en``, but it was
not changed, because every copy stage depends on it and the copy was being routed. None of
its 200 worst placed paths starts at ``scan_en``.
