Scan chains reordered by clock leaf: trial on run 10's tree
==========================================================

Run 10's tree stage (commit 7d97d6a, ``CLOCK_TREE=trunk``) added 6,755 hold
buffers. ``scripts/hold_cells.py`` on its ``6_cts.odb`` counts them by the
endpoint that each chain of hold buffers ends on:

.. code-block:: text

   hold cells 6755 in .../run10/build/lopperblade/6_cts.odb
   scan input (SI)                            5120  75.8%
   logic input                                 901  13.3%
   logic input + scan input (SI)               356   5.3%
   flop or gate input                          235   3.5%
   flop or gate input + scan input (SI)        143   2.1%

A one-off trace outside the repository, which also follows up to three
inverters or buffers past the hold buffers, found that the "logic input"
class is almost all an ``INVx1`` in front of a macro's write data pin
(``wd_in``, 1,109 pins).

The chains were stitched after global placement in bands of 10 um
(flow/scan_stitch.tcl), so a shift path often runs from one leaf of the
clock tree to another: on run 10's tree, 11,892 of the 18,750 shift paths
between flops cross from one leaf net (the net on the CLK pins) to another.
``flow/scan_reorder.tcl`` reorders each chain by leaf after the tree: the
flops of one leaf follow each other in their old order, and the leaves
follow each other by the mean old position of their flops, so a chain keeps
its route. Each chain keeps its flops, its scan input and its last flop (so
the scan output keeps its driver and no synchronizer first stage ends a
chain). That leaves 1,326 crossings, one per leaf and chain.

Trial
-----

``scripts/scan_reorder_trial.tcl`` reads the tree stage's database, takes the
6,755 hold buffers out again (each buffer's loads go back onto its input
net), reorders the chains or leaves them, and runs the tree stage's repair
(``repair_corners`` of flow/corners.tcl, hold margin 10 ps) again. Both
variants ran with the scripts as committed with this record, at four
threads, on run 10's ``6_cts.odb``
and ``scan_chains.tsv``, beside run 11's detailed route:

.. list-table::
   :header-rows: 1

   * - variant
     - hold endpoints to mend
     - hold TNS before the repair (ps)
     - hold buffers added
     - setup slack at ss after the repair, clk_core
     - hold slack after the repair, ss / tt / ff (ps)
   * - chains as stitched
     - 7,198
     - -15,731.7
     - 6,745
     - +41.0 ps
     - 12.9 / 10.7 / 9.9
   * - chains by clock leaf
     - 1,917
     - -11,121.9
     - 1,895
     - +30.7 ps
     - 24.9 / 16.4 / 9.9

The first variant gives back the stage's own figures within ten buffers
(6,745 against 6,755), so the trial reproduces the stage. Reordering leaves
72% fewer hold buffers. The remaining TNS is mostly the macros' write data
pins, which the reorder does not touch. Setup at ss loses 10.3 ps on
clk_core, which was not traced; the repair before the hold repair also added
35 slew buffers on 16 nets, on the longer shift wires.

The reordered database's netlist (written from the trial database, with the
nets renamed as the final stage now renames them) passes the scan shift
check on the new chain table::

    SCAN SHIFT PASS: 8 chains of lopperblade, 18758 flops, 19412 bits out, 8 state snapshots per clock (223 s, 15 s of it to parse and compile)

In the tree stage
-----------------

Since commit eba8fee the tree stage reorders the chains before its hold
repair (flow/clock_tree.tcl) and writes ``6_scan_chains.tsv``, which the scan
shift check reads. Run 13 (runs/route-13.rst) is the first run with it: the
leaf crossings fell from 11,892 to 1,326, as in the trial, and the stage added
1,897 hold cells and global route 123 (run 10: 6,755 and 560). The trial's
setup loss and slew buffers were not traced to their paths.
