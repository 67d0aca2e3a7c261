Curve node count
================

The plan sets the curve node count, within 17, 33 and 65, to the value whose
placed count comes nearest 31,000 cells. The 33-node design placed at 32,148
cells. The 17-node design was synthesized and placed on the same outline
first, and then on an outline resized for its own area at 53%:

=================================== ========== ========== ==========
Figure                              33 nodes   17 nodes   17 nodes,
                                                          resized
=================================== ========== ========== ==========
cells, synthesis                    28,245     26,304     26,304
cells, placed                       32,148     29,979     29,776
standard-cell area, placed (um2)    508,212    450,079    446,823
utilization over the core L         54.4%      51.8%      54.3%
px_clk WNS (ns)                     +0.576     +0.134     +0.625
revision B pixel inputs WNS (ns)    +1.027     +0.509     +0.566
=================================== ========== ========== ==========

At 65 nodes synthesis alone gave 33,220 cells, so it was not placed. Before
the clock tree the 17-node count lies 1,224 cells under the plan (29,776) and
the 33-node count 1,148 over it (32,148), nearly alike. The clock tree then
adds about 1,000 cells at either count: the 33-node design had 33,152 cells
after its tree, 2,152 over the plan, and hold repair adds more. The plan
counts those cells as placed, so the 17-node design, which has 30,792 cells
after its tree, hold repair and routing (first whole sign-off), lies nearest
31,000. The design takes 17 nodes, with
the outline of the last column.
