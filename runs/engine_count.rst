Cell counts and the engine count
================================

The requirements plan about 15,000 cells for the tile, about 17,500 for the
top's own logic and about 77,500 placed in all, and let ``NUM_ENGINES`` lie
between 4 and 6, set once after the first synthesis to come nearest that total.

We counted cells at the first synthesis of each level (Yosys with the flow's
own synthesis script, ABC and clock gates in, before scan) and after placement
(scan flops, tie cells, repair buffers and the flow's buffers in). The figures
come from the trial placement of ``runs/trial_placement.rst``, on the RTL of
commit 411dc5a.

=====================================  ==========  ==========  ==============
figure                                 tile        top         total, 4 tiles
=====================================  ==========  ==========  ==============
planned                                15,000      17,500      77,500
cells after synthesis                  13,743      38,515      93,487
instances after placement              18,288      50,434      123,586
flops                                  3,334       6,477       19,813
=====================================  ==========  ==========  ==============

Every added engine adds a tile and a result capture beside it at the top
(about 13,700 + 820 cells at synthesis), so 5 engines would give about 108,000
cells and 6 about 122,000. Already at 4 the total lies above the plan, so we set
``NUM_ENGINES`` to 4, its default and the count nearest 77,500.

The total is 21% over the plan at synthesis, and the top alone is 2.2 times
its estimate. The excess lies in function the plan's estimate left out or
undercounted, not in padding:

* the merge (11,025 cells) carries the decay and coverage datapath for eight
  banks, the lit bits of the dark-tile skip and the owner queue with batch tags,
* the binner (9,136 cells) holds the two 512-bit occupancy maps with their
  update and lookup (about 4,100 cells) and three forwarding registers,
* the tile holds 3,334 flops against about 2,700 planned, mostly the 12-entry
  input FIFO (529 flops), the registered row output and the pipeline.

After placement a tie cell for the unused reset pin of each scan flop adds
about a third of the growth (3,334 in each tile). Neither level was padded or
cut to meet the estimate. The locked planned sizes (30,000 for the tile and
35,000 for the top, checked at 1.5 times by sign-off's size check) hold both
netlists.
