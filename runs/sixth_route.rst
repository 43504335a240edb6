Sixth routed run: the clock trunk routed alone in windows at its pins
=====================================================================

The run starts from the tree stage of the fifth run (``fourth_route.rst``);
the RTL, the placement and the tree did not change. Global routing, detailed
routing, the ECO stage and the views ran again with the changes below.
Global routing ran on 6 threads, every later stage on 8.

What the fifth run left
-----------------------

``signoff run`` passed, and the project's audit failed the clock-layer rule
with 859 trunk shapes off M5 and M6 on 277 of the 407 trunk nets. The router
reached the trunk's buffer and clock-gate pins through M2 to M4, off its
guides, with 140.8 um of trunk wire on M2, 468.6 on M3 and 511.0 on M4.
Of the 859 shapes, 613 were wires, most of them 0.5 to 2 um long and
within 0.5 um of a pin: jogs just longer than the 0.5 um that the audit
takes as a via stack. The other 246 were vias.

Changes
-------

``flow/hooks/trunk_route.tcl``, run by ``flow/trunk.tcl``
   The trunk is routed alone before the other nets, in a session of its own
   between the global and detailed routing stages. Every other signal net is made special for the
   pass, with its guides kept aside. M2 to M4 are blocked except for a
   window at each trunk pin, and for strips on M2 and M3 along the clock
   gates' M2 pin shapes; M7 is blocked. The detailed router routes the 407
   trunk nets (iterations 0 to 4). A trunk net that a marker names loses its
   wire and is routed with the other nets; the rest are held as special
   wires while the other nets are routed, and get their routed wires back
   in ``route_detail_post.tcl``. ``doc/spec.rst`` (Product rules) has the
   window rules.

``flow/hooks/route_post.tcl`` and ``flow/hooks/gate_slew.tcl``
   The clock gates, whose clock pins end the trunk, are sized for their
   flops' clock slew after global routing (64 ps at SS on the global-routing
   parasitics), before the trunk is routed to them. In this run:

   .. code-block:: text

      Clock gate u_queue.g_free\[155\].u_cg_free.u_icg: ICGx2 to ICGx3_ASAP7_75t_L, clock slew 66.8 to 48.0 ps
      Clock gate u_queue.g_next\[160\].u_cg_next.u_icg: ICGx3 to ICGx4_ASAP7_75t_L, clock slew 65.0 to 51.7 ps
      Clock gates: 2 made larger for clock slew

``flow/eco.tcl``
   The trunk is held in the same way around the ECO's routing, and its cells
   and nets are ``dont_touch``. The ECO no longer sizes clock gates: it lists
   the gates over 70 ps.

Trials of the trunk pass
------------------------

Each trial ran the pass on the fifth run's globally routed database, in a
scratch session or in the flow, and was read from the router's marker
report. The figures are the router's marker counts by iteration.

Window of 0.44 um around the middle of the pin's longest shape
   1,183, 85, 76, 50, 50 markers. The window of a ``BUFx16f`` input ended
   5 nm inside the pin's right edge, so the blockage overlapped the pin
   (shorts on M2 at the window's edge). At iteration 6 (large tiles) the
   router's memory grew to 46 GB and the kernel ended it.

Window that holds the pin with one M2 pitch of margin
   1,199, 121, 83, 65, 65. The markers lay at the clock-gate clock pins:
   M4 spacing and end-of-line rules against the blockage edges, M5 shorts
   against the power straps, whose spacing is 72 nm (the spacing table for
   120 nm wide metal) and not the 24 nm first counted, and the 2.12 um M2
   pins of ``ICGx6p67DC`` under the M2 blockage. The flow run of this trial
   was ended by the kernel at iteration 5 (large tiles), with 32 GB in use.

Strips on M2 along M2 pin shapes; free M5 tracks counted with the straps'
72 nm and one M4 pitch inside the window's sides; 0 to 4 iterations
   1,027, 95, 59, 33, 33. 37 clock-gate windows had fewer than two free M5
   tracks, since the window was held around the whole M2 pin; after that,
   the window only holds a part of the M2 pin and slides along it, and no
   window has fewer than two.

Strips on M3 too, M2 open
   825, 99, 47, 20, 20. After iteration 0 of a scratch copy, 44 trunk wires
   on M2 were longer than 0.5 um: with M2 open the router runs the trunk
   along M2 to other pins' windows. M2 is blocked again.

Router stop when it writes the access points back
   Every pass with the other nets special ended in a crash in
   ``dbITerm::setAccessPoint`` or in ``[ERROR DRT-0300] Preferred access
   point is not found`` after routing, with or without the blockages. With
   ``-no_pin_access`` the router takes the access points that ``pin_access``
   wrote in the global routing stage and the pass ends normally. A scratch
   run of the main routing with the 239 held trunk nets special, and its own
   pin access, ended its first iteration without that fault.

Pass and main routing in one session
   With the pass in the detailed routing stage's own session (the first
   flow run that got through the pass: 990, 84, 42, 18, 18 markers, 14 nets
   left to the main routing, 393 held), the main routing stopped on the
   other nets' restored guides (``[ERROR DRT-0218] Guide is not connected
   to design``, 1,002 times). The scratch run above had read the same kind
   of database from a file and did not stop.

Pass at the end of the global routing stage
   Moved into ``route_post.tcl``, the pass reached 0 markers (301, 9, 6, 0)
   and held all 407 nets, but a count of the held shapes found 828 off M5
   and M6 beyond the via stacks, among them M4 wires of up to 8 um: the
   router had not seen the blockages. ``pin_access`` runs at the start of
   that stage, and the router keeps the design that it first read for the
   rest of the session; the same explains the ``DRT-0218`` stop above,
   where the main routing used the design read by the pass, with the other
   nets special. That reading rests on these two runs, not on the router's
   source. The run was stopped in detailed routing.

Pass in a session of its own
   ``flow/trunk.tcl`` runs the pass on the globally routed database in an
   OpenROAD session of its own, started by ``make`` between the global and
   detailed routing stages, and writes the database back. The pass ran as
   in the detailed routing session (990, 84, 42, 18, 18 markers; 14 nets
   left to the main routing, 393 held). A count of the held shapes off M5
   and M6 beyond the via stacks found 22, on 7 nets: short M4 jogs between
   two M4-M5 vias more than 0.5 um from the net's own pins, inside another
   pin's window.

Main routing with the trunk held as special nets
   The main routing reached 0 violations (18,223, 1,334, 42, 3, 3, 0) in
   29.8 minutes and then crashed as it wrote the access points back:

   .. code-block:: text

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

   A scratch run of one iteration on a database with 239 held nets had not
   crashed. So the trunk is no longer held in the main routing:
   ``route_detail_pre.tcl`` gives the trunk nets their routed wires back as
   regular wires before the router starts, and reads the global routing
   stage's guides again from ``route.guide`` (the pass had taken the trunk
   nets' guides away, and the flow's check for guides stopped the stage
   without them). The router may then rip a trunk net up to mend a marker;
   the audit counts what that costs. The ECO leaves the trunk's wires
   regular too, with its cells and nets ``dont_touch``.

Bad input for the pass's report reader: a report line that is neither a
marker, a source nor a box stops the flow (``FLW-975``), seen once on a
written case.

Run
---

The run was in detailed routing when this record was first written; its result follows below once it ends.
