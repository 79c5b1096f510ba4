.. ===========================================================================
.. c1_clock_tree.rst : clock tree and global route on the P4 placement
.. ===========================================================================

===================================================
Run C1: clock tree and global route on placement P4
===================================================

Run C1 took the placed database of run P4 (commit 194a76b) through the clock
tree and global route with the hooks of commit 45702eb (8 threads). The SRAM
clock pins were held off the tree and hung on the register tree afterwards, and
clock wires were estimated on M5. The tree step took 9 minutes.

.. code-block:: text

   Macro clock: u_window.g_bank\[0\].u_bank.u_macro on clknet_macro_12 from clknet_5_0_0_clk_regs, 44.1 um from the leaf buffer
   [INFO RSZ-0032] Inserted 3721 hold buffers.
   setup slow: WNS -66.2 ps, TNS -1018.5 ps
   hold fast:  WNS 12.3 ps, TNS 0.0 ps
   failing endpoints, either corner: setup 25, hold 0
   standard cells: 66354, area 8427.8 um2

Holding the macros off the tree halved the hold buffers of the trial R1
(7,247). After repair, 16 of the 25 failing endpoints were the enables of the
byte-buffer clock gates, all within 66 ps.

.. code-block:: text

   Startpoint: in_tvalid (input port clocked by clk)
   Endpoint: u_ingress.g_slot[15].u_gate.u_cell
                         346.3  346.3   clock network delay (propagated)
                         550.0  896.3 ^ input external delay
                               1109.0   data arrival time
                         139.9 1139.9   clock network delay (propagated)
                         -67.1 1042.8   library setup time
                                -66.2   slack (VIOLATED)

The tree balances a gated branch by clocking its gate early, by the branch's
own insertion delay. The slot registers of the byte buffer spread over about
150 x 90 um, so their gates were clocked about 200 ps ahead of the registers,
while their enable came from ``in_tvalid`` at the port budget. Cloning the gates
by cluster of registers (tried in a scratch session, 333 clones of 53 gates)
still left the clones 207 ps early, because each clone's branch keeps a few
levels of buffers. The fix went into the RTL instead (commit c0e0ea1): an open
slot is clocked whether or not a beat arrives, since it holds no data yet, and
the gate's enable is the registered slot-open flag alone.

Global routing converged after 11 extra passes with no overflow. Its
parasitics took setup from -66 ps to -309 ps over 1,841 endpoints, which
repair brought back to -76.6 ps over 47 endpoints, the gate enables again.
Hold repair at global route then started from -143 ps at the bank write-data
pins. Those banks were clocked late: each bank's clock buffer stood at the
bank's pins and hung on a tree net whose nearest pin was 44 to 48 um away, so
the tree's leaf-level net drove that wire with a slew of 133 ps at the
buffer's input, and the buffer's stage took 74 to 135 ps at global route
against 35 ps in the placement estimate. The macro buffer now stands at the
tree's nearest pin and drives the wire to the bank itself (commit after
c148c87), and run C1 was stopped during that hold repair.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          4935323       1315799           26.66%             0 /  0 /  0
        0* | ... | -308.837 |   -12784.8 |  -152209.6 |   1841 | u_window.b1_request\[0\]\[0\]$_SDFF_PP0_/D
     final | ... |  -76.637 |    -2141.7 |    -1798.5 |     47 | u_ingress.g_slot\[1\].u_gate.u_cell/ENA

======================  =========  =============  =============
Figure                  R1 (P3)    C1 (P4)        C1 after GRT
======================  =========  =============  =============
Setup WNS, slow         -195.1 ps  -66.2 ps       -76.6 ps
Setup failing           62         25             47
Hold buffers            7,247      3,721          (repair running)
Extra GRT passes        17         11             11
======================  =========  =============  =============

Run C1 is a trial on the old netlist. Run N1 repeats it on the netlist of the
slot-gate change.
