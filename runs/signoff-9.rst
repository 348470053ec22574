.. ---------------------------------------------------------------------------
.. signoff-9.rst
.. The hold stage after the ECO's swaps
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-9: the hold stage after the ECO's swaps
==========================================================================

Run signoff-8 signed A0 with one miss, -1.126 ps of hold at FF on the
input ``host_tuser_payload_len[15]`` into ``u_host_rx.port_payload_len[15]``
(runs/signoff-8.rst). Its two buffers were the slowest flavour already, so
the swap stage could not slow them, and the ECO's routing had taken up to
6.6 ps of hold from the inputs next to it.

Commit 44d703c adds a hold stage after the swaps (flow/eco_hold.tcl). It
reads the swapped database and its extraction, puts a delay cell in front
of each endpoint under 3 ps of hold with the project's own pass (a trial
of each cell in place, setup kept 8 ps above zero at its pin), legalises
only the new cells, and takes the wires off their nets. The ECO's own
scripts then route those nets alone, extract, report and swap again in
``build/tso/hold``, and the final database is made from that folder.

Run signoff-9 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record -j
12"`` in a fresh clone at commit 44d703c, with ``build/`` a copy of run
signoff-8's stage results. The content stamps kept every stage up to the
ECO's placement. The ECO's routing, report and swaps ran again, because a
comment in flow/eco_wires.tcl had changed since run signoff-8, and they
gave run signoff-8's figures to the last digit (router 494, 23, 16, 0
violations; hold -3.50 ps before the swaps and -2.25 ps after).

Hold stage
==========

The stage placed seven delay cells, one on a scan input and six in front
of the host inputs' registers::

   hold left: u_host_rx.port_payload_len[15]$_DFF_P_/D BUFx2_ASAP7_75t_R before u_host_rx.port_payload_len[15]$_DFF_P_/D, hold -2.2 -> 27.8 ps, setup there 294.7 -> 240.4 ps
   hold left: u_host_rx.port_payload_len[10]$_DFF_P_/D BUFx2_ASAP7_75t_R ..., hold 0.2 -> 31.1 ps
   hold left: u_host_rx.port_payload_len[14]$_DFF_P_/D BUFx2_ASAP7_75t_R ..., hold 0.2 -> 21.4 ps
   hold left: u_host_rx.port_payload_len[5]$_DFF_P_/D BUFx2_ASAP7_75t_R ..., hold 1.2 -> 26.8 ps
   hold left: u_host_rx.port_count[3]$_SDFF_PP1_/D BUFx2_ASAP7_75t_R ..., hold 2.5 -> 13.9 ps, setup there 66.7 -> 39.7 ps
   hold left: u_host_rx.port_count[5]$_SDFF_PP1_/D BUFx2_ASAP7_75t_R ..., hold 2.6 -> 13.8 ps, setup there 98.9 -> 69.2 ps
   eco_hold: 1 delay cells on scan inputs, 6 in functional mode
   eco_hold: 14 nets changed

The router took the 14 nets alone among the others' wires, with the
tree's non-default rules off the kept nets, and ended clean after 99, 2,
5 and 0 violations in four passes, 41 minutes after the stage started
(33 of them in detailed routing). The stage's extraction of the
routed result then read::

   eco_route: 0 violations after routing the changed nets alone
   ECO routed, before swaps, func:
   worst slack max 0.02
   worst slack min 3.22
   ECO routed, before swaps, shift:
   worst slack min 3.22
     pins over 150.0 ps at ss: 0
     pins over 150.0 ps at tt: 0
     pins over 150.0 ps at ff: 0

The last swap stage found nothing to swap.

A0's sign-off
=============

The whole ``signoff`` run on the final database passed every class::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tso: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table sets the command's figures against run signoff-8.

============================ ================ ================
Figure                       signoff-8        signoff-9
============================ ================ ================
Setup at SS                  +0.019 ps        +0.019 ps
Hold at FF, both modes       -1.126 ps        +3.221 ps
Pins over 150 ps, SS/TT/FF   0/0/0            0/0/0
Worst transition (FF)        148.8 ps         148.8 ps
Clock-pin slew at TT         57.8 ps          57.8 ps
IR drop, VDD/VSS             1.483/0.727%     1.483/0.727%
Power                        102.66 mW        102.66 mW
Cell area                    11,949 um2       11,949 um2
============================ ================ ================

The worst hold is now a scan input, ``u_hdr_store.hs_rd_data[282]`` from
``u_realign.s1_data[313]``, and the worst setup path is run signoff-8's
(``_108485_`` into ``u_realign.s1_data[246]``), untouched by the stage.
Every own check and both gate simulations passed on the final database::

   utilisation: PASS utilisation 52.69%, aspect 1.3001
   slvt: PASS SLVT 5.82% of 81490 cells, limit 28.0%
   clocks: PASS cfg_clk mean 20.6 ps from core_clk at ss, -20.0 ps at ff, SRAM leads within bounds (core_clk 413.6 ps, cfg_clk 434.2 ps mean at ss, extracted)
   slew: PASS 725 signal nets between 110 and 150 ps, worst 146.9 ps, extracted
   hold_area: PASS hold buffers 2.36% of cell area (2794, 282.6 um2), limit 8.0%
   port_gates: PASS 1448 port-path registers, none behind a clock gate
   scan-shift: PASS 8 chains in 4 runs, 2234 bits checked, 0 mismatches
   four-state: PASS 12 control outputs known in 73 samples from 4 cfg_clk cycles into reset

The same make then went on to B0, which had not ended when this record
was written.

Left open
=========

* B0 from run signoff-9's database, B0's sign-off and the views.
* The stage's margin of 3 ps rests on the losses seen in run signoff-8
  (up to 6.6 ps where the ECO had routed 53 nets). The losses from routing
  14 nets were not measured apart from the stage's own reading.
* A ``make signoff`` from a clean checkout at one commit with this stage,
  which A0's closure still asks for. This run took its stages up to the
  ECO's placement from run signoff-8, which ran at commit b6fee26 with
  commit d9be20a pulled in before the ECO's routing.
* Setup at SS is met by 0.019 ps, so any later change to A0's routing can
  break it.
