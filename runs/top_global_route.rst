Global route of the top
=======================

The top's first global route (run ``top-lead-grt1``) used the tile's layer
adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and did not
converge in 30 rounds, nor in a second 30 with the clock rules dropped::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_2_clk_regs

Overflow in the congestion reports, summed over the marked cells:

=================  ==============  ==============
report             grt1            grt2
=================  ==============  ==============
round 5            39,681          33,530
round 10           7,405           3,187
round 15           8,426           3,323
round 20           7,116           3,057
=================  ==============  ==============

Diagnosis
---------

Binned by 100 um, the overflow of grt2 lies in the image SRAM column
(x 2,800 to 3,650 um, y 1,300 to 1,500 um, around banks 2 and 3) and in the
piece SRAM column (x 200 to 1,100 um, y 1,300 to 1,400 um). 78% of it is
horizontal, and 1,816 of 3,057 lies in cells with no capacity left. The nets
named most often are the image banks' data (``g_bank[].dout`` 1,872 times,
``bank_rdata`` 1,373, ``merge_wdata`` 1,223) and the piece store's capture
registers (510).

Each 60 um channel between a facing pair of image banks carries the data in
and out of two banks, about 280 wires, to its west mouth. At 0.42 um pitch the
channel holds 143 tracks a layer: 72 on Metal3 at 0.5 and 121 on Metal5 at
0.15, so it is short by about 90 tracks before any register or clock wire.

Fix tried
---------

``flow/scripts/top_route.tcl`` sets Metal2 to 0.45 and Metal3 to 0.25 on the
top (run ``top-lead-grt2``). That cut the overflow by more than half, to about
3,000, and it still stalled. A third run (``top-lead-grt3``) with
``-allow_congestion`` and 10 rounds, set on the command line and not in the
flow, ended the same way::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          511783        159577           31.18%             1 /  2 / 1208
   Metal3          873302        249005           28.51%             4 /  1 / 1100
   Metal4          781326        113845           14.57%             1 /  1 / 347
   Metal5          987593         94476            9.57%             6 /  0 / 502
   Total          3154004        616903           19.56%            12 /  4 / 3157
   [ERROR GRT-0116] Global routing finished with congestion.

The flow's global-route step then stops, so the top has no routed database,
GDS or sign-off of its layout.

``rast_top_lead_grt_overflow.png`` maps that last report (10 um cells, darker is
more overflow, SRAMs grey, tiles blue). It shows the overflow packed into the
60 um pin channel between image banks 2 and 3 and the one between piece SRAMs
1 and 2 (buffer 0 piece 1 and buffer 1 piece 0), dense at both mouths, with
columns of vertical overflow over banks 2 and 3 where nets try to cross them. The channel between banks 0 and 1 holds 630 cells on the tree's
database, 409 of them tie cells for the SRAMs' BIST and mask inputs (the flow
gives every tied pin a cell of its own), which crowd the pin edge.

Next
----

The channel mouths are short by design, so the cure lies in the floorplan and
placement, not in more rounds:

- wider channels between facing image banks (about 90 um), which the die
  height allows if the 20 um back-to-back gaps and the north margin give way;
- the banks' capture and write registers kept in their own channel beside
  their pins, so only the narrowed data to and from the merge crosses the
  mouth, with soft blockages over the mouths against other logic;
- Metal5 straps of the SRAM grid at a wider pitch, which frees horizontal
  tracks over the banks;
- one tie cell for each SRAM's tied pins in place of one for each pin, or the
  ties moved off the pin edge.

Wider pin channels
------------------

Run ``top-lead-grt4`` took the pin channels of both SRAM columns from 60 to
120 um and the merge column from 300 to 400 um (die 3,926 x 2,196 um). The
overflow summed over the congestion reports fell by a factor of four, and the
channels themselves no longer overflow:

=================  ==============  ==============
report             grt2            grt4
=================  ==============  ==============
round 5            33,530          29,231
round 10           3,187           848
round 15           3,323           817
round 20           3,057           714
=================  ==============  ==============

The router still did not converge, and the run was stopped after round 25,
where it dropped the clock rules and the overflow rose again to 3,090. Of the
675 overflowing cells at round 15, 523 have no capacity at all. They lie over
the west and east ends of the image SRAMs (x 2,940 to 3,060 um and 3,620 to
3,720 um) next to the 20 um gaps between backs, and the nets there are the
banks' outputs (``g_bank[].dout``, ``bank_rdata``) and the readout's own
nets. The SRAMs block Metal1 to Metal4, so a wire from a pin channel to
another row can turn north or south only beside the column. The image column
left 22.8 um on each side of its macros, and the readout column, 150 um wide,
offers about 445 tracks on Metal2 and Metal4 after derating, against the 512
bank read wires that run to the readout select.

The same run showed a flow-mode timing artefact: after the tree, setup was
-3.31 ns at the SCE pins of the register port's flops on ``reg_clk``. In the
flow's own mode ``scan_en`` is free, and the delay limit between the two clocks
overrode its multicycle path, which left 5.2 ns for a net that fans out over
the die. Sign-off holds ``scan_en`` constant in both modes, and the functional
mode at this stage was clean (slow corner, placement parasitics: setup
+0.009 ns, hold +0.053 ns).

Fixes for the next run:

- each SRAM column keeps 60 um beside its macros (piece column 945 um, image
  column 904 um);
- the readout column is 250 um;
- the flow's mode limits ``scan_en`` paths by a delay limit of two core
  periods in place of the multicycle path.

Capture flops in front of their pins
------------------------------------

Run ``top-lead-grt5`` kept 60 um beside each SRAM column and a 250 um
readout column and overflowed as before (826 at round 20). The 523 cells
without capacity now lay over the west and east ends of banks 5 and 6 only,
and the placement showed why: the capture flops of banks 0, 1, 6 and 7 (the
512 ``bank_rdata`` flops in ``u_image_store``) and the pair datapaths of
``u_merge`` for those banks sat in the two middle channels, so each outer
bank's 64 output wires crossed a whole SRAM row beside the column. The same
held for the piece SRAMs. The specification puts the capture flop at the
SRAM's pin edge.

``flow/scripts/top_place_guides.tcl`` now places each of the 800 capture
flops (eight image banks, four piece SRAMs, two head SRAMs) in front of its own
output pin, two rows back from the pin edge, FIRM through global placement
only. Run ``top-lead-grt6`` showed the flops and the pair datapaths in their
own channels, and the overflow moved to the middle of the image column
(about 2,000 at rounds 10 to 20, y 1,000 to 1,400 um), with ``bank_rdata``
and ``u_readout`` nets named most. The readout selects one of the 512 bank
outputs, and the placer had put its 1,182 cells inside the middle channels,
which the outer channels' wires cannot reach past the SRAM rows.

The same script therefore fences the readout's cells into the readout
column, east of the image column's side strip, where nothing blocks
north-south routing. The fence edge must lie on the site grid: off it, 33
cells straddled the edge and detailed placement stopped (DPL-0033).

Run ``top-lead-grt7``, with the capture flops placed and the readout fenced,
converged in ten rounds::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          665274        180763           27.17%             0 /  0 /  0
   Metal3         1129429        308791           27.34%             0 /  0 /  0
   Metal4         1013996        118475           11.68%             0 /  0 /  0
   Metal5         1286617        120371            9.36%             0 /  0 /  0
   Total          4095316        728400           17.79%             0 /  0 /  0

=================  ========  ========  ========  ========
report             grt4      grt5      grt6      grt7
=================  ========  ========  ========  ========
round 5            29,231    28,662    28,968    52,337
round 10           848       843       1,906     5
round 15           817       892       2,106
=================  ========  ========  ========  ========

The die is 4,196.16 x 2,196.18 um.
