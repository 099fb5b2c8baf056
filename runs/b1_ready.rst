B1 readiness of the A0 layout (``b1_ready``)
============================================

The B1 respin may add no cell to A0, so before A0 was released the two B1
changes were mapped onto the spare cells of the final A0 database
(``route_h``) and timed there. The RTL change is ``eco/b1_rtl.patch``, and
``make b1-bench`` passes its twelve bench runs and the dispatcher unit bench
under the B1 rule. The mapping was run at commit ``d645950`` by::

  make b1-eco b1-equiv BUILD_DIR=build/route_h

Result: the source release takes 25 spare gates and the sticky flag 3, with
no spare flop and no cell added or removed (141,637 instances before and
after). The changed netlist is equivalent to the patched RTL::

  Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one),
  assuming inputs held at constants: scan_en=0; the run starts from a reset

and its sixteen scan chains still shift (632 to 633 flops, ``check_scan``
on the changed netlist).

Netlist difference
------------------

The patched RTL was synthesized (``make b1-synth``) and every register's
next value compared with A0's over 512 random patterns at the registers and
inputs. Only two groups differ, and no output port:

* ``u_dispatch.source_q[u][*]``, 96 registers, whose enable reads
  ``last_read_q[u]`` in place of ``done_q[u]``. The sixteen of stream in
  (unit 4) load a constant and are mapped anyway, so that every register
  equals the B1 synthesis;
* ``u_evtq.error_q[15]``, whose next value now reads the lane and
  add/subtract completion and saturation registers.

The B1 synthesis builds these with 12 gates of its own (six OR3 and OR4
enables, six gates for the flag). The mapping below uses 11 logic gates.

Source release at the last read
-------------------------------

In A0 synthesis gives each unit's ``source_q``, ``destination_q`` and
``busy_q`` one enable, ``done_q[u] | mark``, on three clock gates of eleven
flops: one holds ``source_q[u][0..10]``, one ``destination_q[u][0..5]`` with
``source_q[u][11..15]``, and one the rest. For each unit the change builds
the enable again with ``last_read_q[u]`` in place of ``done_q[u]``, puts it on
the source-only gate, and moves the clock pins of ``source_q[u][11..15]`` to
that gate, which then drives sixteen flops. The flops' data inputs already
give 0 without a mark. ``tw_read_q`` stays on ``done_q``.

Moving a flop to another clock gate shortens the scan hop from a flop left
on the old gate: at the fast corner twelve such hops fell to between -0.3 and
+9.0 ps of hold, against 21 to 29 ps in A0. A delay on the scan input of each
moved flop restores at least 14.7 ps, built from spare buffers or inverter
pairs because the chain check follows only those. These delays are 17 of the
25 gates.

.. list-table::
   :header-rows: 1

   * - unit
     - enable gates (spare, group, distance)
     - scan delays (group 6)
   * - 0, lanes
     - NAND2 ``spare_7_6_2``, 7, 16.0 um
     - 2 BUFx2
   * - 1, add/subtract
     - NAND2 ``spare_6_6_1``, 6, 18.9 um
     - 1 BUFx2
   * - 2, CORDIC
     - NAND2 ``spare_6_5_2``, 6, 14.1 um
     - 3 BUFx2
   * - 3, code generator
     - NAND2 ``spare_7_0_1``, 7, 20.5 um
     - 1 BUFx2, 2 INVx1 pairs
   * - 4, stream in
     - NOR2 ``spare_7_5_4``, 7, 22.5 um; NAND2 ``spare_7_0_2``, 7, 15.5 um
     - 2 INVx1 pairs
   * - 5, stream out
     - NOR2 ``spare_7_6_3``, 7, 13.4 um; NAND2 ``spare_7_1_1``, 7, 11.4 um
     - 1 INVx1 pair

Distance is from the spare to the centroid of the pins that it joins. The
change moves 48 existing pins besides the gates' own: six enables, thirty
clock pins and twelve scan inputs.

Sticky saturation flag
----------------------

A0 already holds ``error_q[15]`` with its clear from ``clear_mask_q[15]``,
and the ERROR read already returns it, because synthesis keeps every
register. The change adds the set, with the reset winning:
``D = D_A0 | (set & !reset)``. The lane group's completion and saturation are
existing nets, found by their function over the lane registers.

.. list-table::
   :header-rows: 1

   * - gate
     - spare, group, distance
     - inputs
   * - AND2
     - ``spare_17_6_10``, 17, 12.7 um
     - add/subtract done and saturation
   * - AO22
     - ``spare_17_2_7``, 17, 8.9 um
     - lane group done and saturation, the AND2
   * - AO22
     - ``spare_6_4_7``, 6, 1.7 um
     - A0's next value, ``rst_q``, the first AO22; drives ``error_q[15]/D``

No spare flop is taken. The spare flops sit behind the crossbar gate, so a
later change that needs a flop on another branch moves its clock pin as
well, which is a metal change.

Layers
------

Every net whose connection is cut or added, the two spare tie nets and the
fifty tapped nets, is routed in A0 from M2 upwards and reaches its pins by
V1 (``eco: 0 of 52 touched nets have a wire on M1``), so the change leaves
M1 untouched. The whole A0 layout has no signal wire on M1 (sign-off's
``wire_length_M1_um`` is 0).

Slack of the changed paths
--------------------------

Placement estimate on the changed database, one mode and corner a session,
in ps. The slack of the whole design did not move in any session.

.. list-table::
   :header-rows: 1

   * - session
     - new gates, setup / hold
     - clock-gate enables, setup / hold
     - moved flops, setup / hold
     - flag register, setup / hold
   * - func, slow
     - 147.8 / 55.0
     - 147.8 / 214.2
     - 197.4 / 55.0
     - 445.2 / 132.2
   * - func, fast
     - 615.5 / 14.7
     - 615.5 / 96.2
     - 644.1 / 14.7
     - 809.1 / 51.0
   * - shift, slow
     - 8,971.8 / 55.0
     - 8,971.8 / 214.2
     - 9,021.4 / 55.0
     - 9,269.2 / 132.2
   * - shift, fast
     - 9,439.5 / 14.8
     - 9,439.5 / 96.2
     - 9,468.1 / 14.8
     - 9,633.1 / 51.0

The worst figure is the 14.7 ps of hold on the delayed scan hops at the fast
corner, against 9.1 ps for the whole A0 design. The six source-only clock
gates now drive sixteen flops each, and their output slew at the slow corner
rose from 28-41 ps to 40-62 ps.

Decision
--------

Each change fits within 30 gates from the groups next to its logic (groups
6, 7 and 17 give all 28), and no margin of A0 is short, so A0 was released
unchanged. A separate enable for the source registers in A0 would have made
the release a rewire of six enable pins with no moved clock pin and no scan
delay. It would have meant another RTL change and sign-off, and was not made
because the change as mapped fits.

Not done
--------

The slacks are placement estimates. The ECO's routing, extraction and the
B1 sign-off (``stepping = b1`` with its frozen table) belong to the B1
respin, and hold on the delayed scan hops must be confirmed after its
extraction.
