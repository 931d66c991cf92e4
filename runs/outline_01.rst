..
   ===========================================================================
   outline_01.rst : partition outline of 3.85:1 against 4.0:1, both levels
   ===========================================================================

==========================================
Partition outline: 3.85:1 against 4.0:1
==========================================

1 Question
==========

The top's outline follows the partition's: its width is the partition's
plus the side margins, which run the full height, and its height is four
partitions, their channels and the band. With the partition at 4.0:1
(2,423.52 x 604.80 um) the top is 1:1.151, against about 1:1.2 in the
requirements. A partition of about 3.85:1 would bring the top nearer
1:1.2 and shrink it. This record compares the two at both levels.

2 Runs
======

The trial, runs outline_01_iqc_channel and outline_01_solano_iqc, was
built to routing at both levels from commit d7dfaef (branch
trial-partition-385), which differs from commit 74830de only in the
partition's outline in the partition settings: 2,375.52 x 616.14 um, with
161 rows of 4,939 sites. The netlists of both levels are those of commit
74830de. Every stage ran with the same scripts and thread counts as the
product, so the figures compare with the product's runs
iqc_channel_route_03 (partition, rebuilt at commit da2de84) and
solano_iqc_route_05f (top, commit e846e7c). The project's floorplan,
routed, decap, spare and SRAM clock checks were run on the trial; no
sign-off was run on it.

3 Figures
=========

.. table:: Partition, 4.0:1 against 3.85:1

   ============================== ===================== =====================
   Figure                         4.0:1 (product)       3.85:1 (trial)
   ============================== ===================== =====================
   outline (um)                   2,423.52 x 604.80     2,375.52 x 616.14
   die area (um2)                 1,465,745             1,463,663
   rows at placement              62.0%                 62.4%
   HPWL after placement (um)      1,405,237             1,422,669
   setup slack, placed (ns)       +0.416                +0.156
   setup slack, routed (ns)       +0.506                +0.356
   hold slack, routed, fast (ns)  +0.095                +0.085
   rows, routed                   64.8%                 65.0%
   router DRC                     0                     0
   SRAM clock lead (ns)           0.331 to 0.453        0.355 to 0.413
   ============================== ===================== =====================

.. table:: Top, with each partition outline

   ============================== ===================== =====================
   Figure                         4.0:1 (product)       3.85:1 (trial)
   ============================== ===================== =====================
   die (um)                       2,542.08 x 2,925.72   2,494.08 x 2,974.86
   die area (um2)                 7,437,414             7,419,593
   aspect                         1:1.151               1:1.193
   top rows (floorplan check)     64.1%                 64.3%
   HPWL after placement (um)      1,920,476             1,935,784
   setup slack, placed (ns)       +0.349                +0.411
   setup slack, routed (ns)       +0.459                +0.491
   hold slack, routed, fast (ns)  +0.144                +0.150
   router DRC                     0                     0
   SRAM clock check               pass                  fail: solver store
                                                        0.576 ns ahead
                                                        (window 0.30 to 0.50)
   ============================== ===================== =====================

4 Reading
=========

The narrower, taller partition costs the partition 0.15 ns of its routed
setup margin and 1.2% of its placed wire length: its west part, which holds
the input stage, the lag line and the lanes, is 48 um shorter, and the
lanes' paths to the banks lie at the east end, so the same logic packs
into a slightly taller strip with longer vertical runs. At the top it saves
0.24% of the die and brings the aspect from 1:1.151 to 1:1.193, with
setup and hold slightly better.

The trial's top fails the project's SRAM clock check: the clock tree moved
the second coefficient macro and the solver store onto a root net of the
tree, and after routing the store's clock arrived 0.576 ns ahead of the
registers' mean. The tree script picks each SRAM's net from the tree as
the tree builder made it, so a new outline needs a new pass over that
step, followed by the top's whole sign-off again.

5 Choice
========

The product keeps the 4.0:1 partition. The trial gains 0.24% of the top's
die and the aspect; it costs 0.15 ns of the partition's margin and a
failing SRAM clock lead at the top, which would need another pass over
the clock tree and a new sign-off of both levels. The top's aspect stays
1:1.151 against about 1:1.2 in the requirements, and stands as an open
deviation in the README.
