Top run T: run Q's layout with the status ECO
=============================================

Run T is the top that goes with the status loop of the current RTL. The loop's old form kept
STATUS.PLAYING and STATUS.UNDERFLOW at their last copy through a core reset, so reads during the
reset returned 0xC and the first read after the release could show CORE_READY with a copy from
before the reset. A core reset also cleared an acknowledge that the ring's synchronizer had
already caught. The ring then dropped its request and copied ``status_transfer`` at the edge at
which the core, out of reset and still seeing the request, loaded it again, and the two copy
flip-flops have no synchronizer. The RTL now keeps the core side of the status loop out of the
core reset, and the ring clears its copy and reads it as 0 while CORE_READY is 0 (commit
``45cf274``). The change lies in the ring node alone, so run T keeps run Q's signed-off layout and
changes it by an ECO, not by a new placement.

Flow
----

Run T rebuilt both levels from an empty build folder at commit ``63d1ba4``, eight threads at the
top and four at the lane. The lane came out as route 5: its final netlist, LEF and Liberty views
carry the MD5 checksums that the hand-off manifest of run Q lists. The top's layout is
synthesized with the ring node in ``flow/moira_duc/base``, the RTL that run Q was built from, in
the same place of the file list. That synthesis equals the one of commit ``16ec2d1`` byte for byte
(both were run here), and the stages after it follow run Q's flow. The database of the ECO stage,
written out as Verilog, has the MD5 checksum of run Q's final netlist (``3231afa6``), and the
global route read the same -1.31 ns of setup, -35.21 ns of TNS and -0.82 ns of hold as run Q.

A new stage after the ECO stage, ``flow/moira_duc/eco_status.tcl``, makes the netlist the RTL's.
It finds its registers by their synthesized names and stops if one is missing or already edited::

    eco: u_ring.status_shadow\[0\]$_DFFE_PN0P_ cleared while CORE_READY is 0, 2 loads read it through eco_status_value_0
    eco: u_ring.status_shadow\[1\]$_DFFE_PN0P_ cleared while CORE_READY is 0, 2 loads read it through eco_status_value_1
    eco: u_ring.u_status_req_sync.stage1$_DFF_PN0_ taken off reset net net12895
    eco: u_ring.status_req_core$_DFF_PN0_ taken off reset net net12895
    eco: u_ring.status_ack$_DFF_PN0_ taken off reset net net12895
    eco: 7 cells new, resized or moved, 13 nets to route again
    eco: 0 antenna nets left

Run again on its own output database, the stage stopped at its first edit with ``eco: the
database already holds eco_status_clear_0`` and wrote nothing.

Each copy register's next state passes an AND gate with CORE_READY, and so do its two functional
loads, the read multiplexer and its own hold path; the scan path from its output is left alone.
The three core-side registers each get a tie cell on their reset pin, as the flow ties every
other unused reset. The stage took 223 s. Its first run named each new net after its cell, which
Verilator and Icarus refuse in the final netlist, so the scan and four-state checks stopped at
compile; the nets now end in ``_out`` (commit ``63d1ba4``).

The finish report reads the same as run Q's: setup +0.38 ns and hold +0.08 ns on the flow's
extraction, 0 detailed-route violations after the stage.

.. image:: images/moira_duc_route_t.png

The picture is run T's finish stage image, reduced to 826 pixels wide and 64 colours with
ImageMagick's ``convert``. The seven new cells are too small to see at this scale.

Checks
------

The sign-off command's equivalence check compares the final netlist with a synthesis of the RTL
as it stands (``make synth-current``, into ``build/current``), and its frozen check holds the
ports, pin shapes, outline and clock tree of the ECO stage's database. A first run of the
equivalence, frozen, crossing and structure checks alone passed every item, and the whole sign-off
of both levels then ended::

    SIGNOFF PASS duc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moira_duc: 31 passed; not applicable: rebuilt, faults, record

Every figure of the top's sign-off equals run Q's but for the worst hold at the fast corner,
+0.145 ns against +0.156 ns, now on the scan hop from ``u_ring.status_shadow[0]`` to
``status_shadow[1]``, whose output net the stage routed again (``moira_duc_signoff.rst``). The crossing check
verifies ``u_ring.status_transfer`` as a qualified crossing and takes ``u_ring.config_transfer`` on
its reason alone.

The project's checks ran in the steps of ``tests/signoff.sh``, against the final files of both
levels and the parasitics of their sign-off runs in the same build folder, and all passed:

=========================================== ==================================================
Check                                       Result
=========================================== ==================================================
scan shift                                  every chain of both levels shifts
four-state reset check                      no unknown control output on the final netlists
status unit bench and its failure case      3,909 checks pass; 267 of 3,554 fail on the base
                                            ring node, as they should
latency, RTL and final netlists             20 and 3 cycles in every lane
flat timing, func and shift, slow and fast  run Q's figures (``flat_timing.rst``)
bus plan, top and lane                      105 of 105, 31 of 31, and the failure cases
stricter antenna check of the top's GDS     no gate over 1.1 times the limit; the same 5 gates
                                            at 200.55 and 201.70 against 200 as run Q
failure cases of antenna and flat timing    pass
floorplan checks of both levels             17 of 17 and 45 of 45
=========================================== ==================================================

``make ci`` passed on commit ``63d1ba4`` from a fresh clone with an empty home folder in 550 s.
