.. ---------------------------------------------------------------------------
.. signoff-15.rst
.. make signoff on the mended RTL, in progress at the session's end
.. ---------------------------------------------------------------------------

==========================================================================
Run signoff-15: the mended RTL through routing and the timing ECO
==========================================================================

Run signoff-15 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS="--record
-j 12"`` from an empty folder in a fresh clone at commit 3a9e8bd, the RTL
mended for the faults P9 and P10 of the design review, section 3, with the
two fixes of run signoff-14 (signoff-14.rst). It started at 03:53 and ran
through the timing ECO and its swaps. There the ECO's report showed a data
net over the transition limit that the ECO had skipped, so the make was
stopped at 07:39 and started again in the same folder at commit cce46c2,
which mends that rule. By their content stamps every stage up to detailed
routing kept its result, and the make went on from the extraction of the
routed database. It was still running when the session's work was landed,
so the run has no sign-off result yet.

Figures
=======

The figures are the flow's own at each stage: placement parasitics up to
global routing, then the extraction of the routed database that the timing
ECO reads, with SS and FF loaded. Cell area is OpenROAD's design area less
the ten macros (18,801 um2).

=================================== ============ ========= ========= ==========
Stage (finished at)                 Setup at SS  TNS       Hold      Cell area
=================================== ============ ========= ========= ==========
synthesis (03:55)                   70,445 cells none      none      none
placement, after repair (04:12)     +6.43 ps     0.00 ns   +14.66 ps 12,038 um2
tree, after repair (04:30)          +1.88 ps     0.00 ns   -8.05 ps  12,877 um2
global route, after repair (05:08)  -45.05 ps    -0.25 ns  +2.57 ps  13,095 um2
detailed route, extracted (06:14)   -60.40 ps    -0.77 ns  -9.60 ps  not read
threshold-voltage swaps (06:45)     +1.88 ps     0.00 ns   -3.71 ps  not read
timing ECO, routed (07:17)          +3.78 ps     0.00 ns   +2.32 ps  not read
swaps after the ECO (07:39)         +3.78 ps     0.00 ns   +2.32 ps  not read
=================================== ============ ========= ========= ==========

The last two rows are of commit 3a9e8bd and are not kept: the make at
commit cce46c2 builds those stages again.

Detailed routing took 61 minutes on 12 threads and ended with 0
violations. Run signoff-13 read -14.19 ps of setup and -5.44 ps of hold at
the same extraction, on the RTL before the mend.

Routed setup
============

Every setup miss of the routed database ended in the checksum unit's first
adder stage, from the realigner's line register. The worst path::

  Startpoint: u_realign.line_data[51]$_DFF_P_
  Endpoint: u_csum.vector[0][12]$_DFFE_PP_
                        449.5  449.5   clock network delay (propagated)
       0.7   33.9  110.6  624.6 v hold40746/Y (HB4xp67_ASAP7_75t_R)
       28.4  96.6   48.8  673.4 v place27836/Y (BUFx3_ASAP7_75t_L)
                        395.1 1338.1   clock network delay (propagated)
                              -60.4   slack (VIOLATED)

The line register's clock arrives 54 ps after the checksum register's, and
a hold repair had put a 110 ps delay cell on the register's output, ahead
of the buffer that drives its loads. Which hold path asked for it was not
read. The swap stage mended every setup miss by threshold-voltage swaps on
the routed database (+1.88 ps), with no new wire.

Transition after the ECO
========================

The ECO routed its 73 changed nets with 0 violations, but its report after
the swaps still read three pins over the limit of 150 ps at SS, and the
swap stage listed clock pins over the command's 60 ps at TT::

  place28415/A                          150.00  212.35  -62.35 (VIOLATED)
  slew left: u_stage.bank0_data[374]$_DFF_P_/CLK 73.2 ps at tt (limit 60):
    driver clkbuf_leaf_31_u_stage.bank0_clk (BUFx8_ASAP7_75t_SL) has no faster flavour

The three data pins are one net, driven by the scan flop
``u_hdr_store.hs_rd_data[534]`` with its loads 18.3 um away. The ECO's
repeater rule skipped it as too near its loads, and the stronger-driver rule
as no buffer, since the flow keeps the scan flops' other sizes out. Commit
cce46c2 gives such a net a repeater beside its driver. On the ECO's input
(the routed database after the first swaps), with the ECO's slew calls in a
session of their own, the net got a BUFx4f 20% of the way to its loads and
left the list of violators in the placement estimate. The clock pins over 60 ps at TT are
what the hold stage's sink move mends (run signoff-13), and that stage had
not run at commit 3a9e8bd when the make was stopped.

Not done
========

At the time of landing the make at commit cce46c2 was rebuilding the stages
after detailed routing, from the extraction on. The ECO, its hold rounds,
the final database, the
``signoff`` run, the own checks, the gate simulations, B0 and the views had
not run on it. Their figures and the layout picture follow in this record
once the run is complete.
