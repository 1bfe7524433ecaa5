Revision C of mre3: the metal-only ECO
======================================

We made revision C on the base of runs/27 with ``make READS=3 revc-layout``
at four flow threads, in the working checkout at commit 9e2a18b and again at
8614bc6 (the rule check by the router's checker alone), and ran the sign-off
command on it with its frozen table from the base's final DEF.

The change on spares
--------------------

The edit session finds every object by query: the register port's ``ack``,
status and read data flops by name, the port nets behind each input's
buffers, and the register port's decodes as the gates on those nets (the
AND2 of ``cfg_req`` and ``ack``'s QN, the NOR2 of ``cfg_addr[3:2]``, the
inverter of the OR4 of ``cfg_addr[7:4]`` and so on). It stops on any net it
would rewire that has a wire on V4 or above. The base's own read value nets
of ID bits 4 and 5 run on M5 and M6, so the change is made at the two read
data flops' D pins instead. Each function goes to the nearest free spare
gate that can make it, and a gate of another kind (an AOI22 as a NOR2, an
OAI22 as a NAND2) costs 15 um more. From ``build/mre3_revc/eco_report.txt``:

- 22 spare gates in clusters 08, 09, 10, 30 and 31: 6 NAND2, 7 NOR2, 2 AOI22
  used as NOR2 and 7 inverters. Each stands 0.4 to 17.1 um from the centre of
  what it connects.
- Eight gates make the CLEAR write (a COMMAND write with operation 3) from
  ``cfg_we``, the access term, the address decodes and ``cfg_wdata[1:0]``.
- Each of the four flags takes its own value through a NOR2 with CLEAR. For
  DONE, REFUSED and ABORTED this replaces the inverter that turned QN into the
  flag for that flag's next state alone (``_68582_``, ``_68585_`` and
  ``_68588_``, now unloaded and listed in ``eco_replaced.txt``). BIST_PASS's
  next state reads QN itself, so its NOR2 is followed by an inverter.
- Four gates make the ID read (access, read, address 0), and five more load
  read data bit 4 low and bit 5 high on it.

The 50 changed nets are the 22 new ones, the 18 base nets that gained or
lost a pin and the tie nets of the five clusters. In the routing session the
45,234 other nets with wires became special nets of fixed shapes, and the
router laid the 50 on M2 to M4 in 7 seconds, with no violation left:

======  =========  =========  =========  =========
layer   M2         M3         M4         total
======  =========  =========  =========  =========
wire    81 um      138 um     181 um     401.8 um
======  =========  =========  =========  =========

The longest new nets are CLEAR to the four flags (40.3 um, five pins),
``address_1`` (27.0 um) and BIST_PASS's inverted value (24.8 um).

Frozen base
-----------

A comparison of the base's and revision C's final DEF gives the same
components, special nets, pins and vias, and 49 nets with other wiring, all
of them in the ECO's list. The 50th, ``spare_10_tie_high``, lost no pin and
came back with the same wires. Every changed wire and via is on M1 to M4 or
V1 to V3. Sign-off's frozen check (17 items, ports, pins, pin order,
outline, placement, base layers, clock tree, and V4 to M9 held) passed with
0 cells added, removed, moved or resized and 49 nets routed again, under the
goal of 50.

The flow's timing of revision C equals the base's in every mode and corner
(setup +21.3 ps func SS, hold +8.6 ps func FF), except shift FF hold, which
is +8.5 ps against the base's +8.3 ps.
