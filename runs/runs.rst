..
   ===========================================================================
   runs.rst : table of layout runs
   ===========================================================================

=========
Run table
=========

Each run that decided something is listed below, newest last, with a
short record of its own beside this file. Slack is at the slow corner with
5% OCV and 0.2 ns setup uncertainty. Area is the standard-cell area.
A run with no commit was built from a tree with uncommitted changes, and
its figures stand nowhere else. From iqc_channel_route_03 on, every run
names the commit whose files it was built from, except 05b, a trial of a
clock-tree change that was amended before it was committed. From solano_iqc_route_06c
on, the top's ECO and final timing read the slow corner's parasitics with
1.12 times the nominal capacitance and the fast corner's with 0.88 times,
and from 06e on with the kit LEF's via resistance, as sign-off does, so
their slacks are lower than the earlier runs' for the same layout.

.. table:: Runs

   ====================== ============== ======== ========== ========= ========== ===== ============ =======
   Run                    Stage reached  WNS (ns) TNS (ns)   Hold (ns) Overflow   DRC   Area (um2)   Commit
   ====================== ============== ======== ========== ========= ========== ===== ============ =======
   iqc_channel_place_01a  placed         +0.429   0.000      -         -          -     687,948      5096e6b
   iqc_channel_place_01b  placed         +0.587   0.000      -         -          -     688,510      86c672b
   iqc_channel_place_01c  placed         +0.414   0.000      -         -          -     687,674      86c672b
   iqc_channel_place_01d  placed         +0.582   0.000      -         -          -     687,981      3b241f9
   iqc_channel_place_01e  placed         +0.299   0.000      -         -          -     693,153      c771c3a
   iqc_channel_route_01a  routed         +0.481   0.000      +0.081    0          0     721,574      b6ca209
   iqc_channel_route_01b  routed         +0.437   0.000      +0.095    0          0     717,737      14d0fa8
   solano_iqc_place_01a   placed         -3.502   -207.283   -         -          -     380,730      a74f8ce
   solano_iqc_place_01b   placed         -2.153   -32.486    -         -          -     425,685      a74f8ce
   solano_iqc_place_01c   placed         -4.481   -210.443   -         -          -     431,822      -
   solano_iqc_place_01d   placed         -1.973   -35.054    -         -          -     428,122      59e4969
   solano_iqc_place_02a   placed         -1.751   -2.508     -         -          -     445,286      -
   solano_iqc_place_02b   placed         -1.530   -7.000     -         -          -     438,822      -
   solano_iqc_place_02c   placed         -0.216   -0.216     -         -          -     436,320      -
   solano_iqc_place_02d   placed         +0.244   0.000      -         -          -     -            -
   solano_iqc_place_02f   placed         -0.571   -2.647     -         -          -     -            -
   solano_iqc_place_02h   placed         -0.705   -3.935     -         -          -     443,588      50e8c32
   solano_iqc_place_03a   placed         -4.197   -344.899   -         -          -     447,192      -
   solano_iqc_place_03b   placed         -1.246   -45.006    -         -          -     448,384      -
   solano_iqc_place_03c   placed         +0.425   0.000      -         -          -     437,241      8aa4297
   solano_iqc_cts_01a     clock tree     -        -          -3.734    -          -     -            -
   solano_iqc_cts_01b     clock tree     -        -          -2.054    -          -     -            -
   solano_iqc_cts_01c     clock tree     +0.101   0.000      -0.848    -          -     -            890a8b2
   solano_iqc_route_01a   global route   -0.007   -          +0.100    241 edges  -     -            890a8b2
   solano_iqc_place_04a   placed         +0.361   0.000      -         -          -     437,394      b9fd5e4
   solano_iqc_cts_02d     clock tree     +0.570   0.000      +0.041    -          -     -            b9fd5e4
   solano_iqc_route_02a   routed         +0.397   0.000      +0.087    0 edges    0     -            b9fd5e4
   solano_iqc_route_02b   routed         +0.382   0.000      +0.075    0 edges    1     -            -
   solano_iqc_route_02c   routed         +0.315   0.000      +0.082    0 edges    0     460,725      ce24ae1
   solano_iqc_route_03a   routed         -        -          -         0 edges    2     -            -
   solano_iqc_route_03b   routed         +0.606   0.000      +0.061    0 edges    0     468,850      c45fb18
   solano_iqc_route_03c   routed         +0.417   0.000      +0.058    0 edges    0     -            c9b0d6a
   solano_iqc_route_03d   routed         +0.322   0.000      +0.072    0 edges    0     473,440      d46acdf
   iqc_channel_route_02   routed         +0.378   0.000      +0.079    0          0     722,786      819bb66
   solano_iqc_route_04a   routed         +0.626   0.000      +0.087    0 edges    0     -            5765786
   solano_iqc_route_04b   routed         +0.413   0.000      +0.025    0 edges    0     -            e6f95d5
   iqc_channel_route_03   routed, ECO    +0.506   0.000      +0.095    0          0     724,726      9404916
   solano_iqc_route_05a   routed, ECO    +0.367   0.000      +0.083    0 edges    0     -            79f2fc7
   solano_iqc_eco_01      ECO trial      +0.355   0.000      +0.158    -          0     -            06e52f0
   solano_iqc_route_05b   global route   -0.152   -0.435     +0.085    -          -     -            -
   solano_iqc_route_05c   routed, ECO    +0.246   0.000      +0.151    0 edges    0     -            a95d2ff
   solano_iqc_route_05d   routed, ECO    +0.491   0.000      +0.152    0 edges    0     -            21819ad
   solano_iqc_route_05e   routed, ECO    +0.397   0.000      +0.155    0 edges    0     465,983      f0bf851
   solano_iqc_route_05f   routed, ECO    +0.459   0.000      +0.144    0 edges    0     -            e846e7c
   outline_01_iqc_channel routed, ECO    +0.356   0.000      +0.085    0          0     725,722      d7dfaef
   outline_01_solano_iqc  routed, ECO    +0.491   0.000      +0.150    0 edges    0     465,747      d7dfaef
   solano_iqc_route_06a   routed, ECO    +0.586   0.000      +0.151    -          -     -            5d5d683
   solano_iqc_route_06b   routed, ECO    +0.153   0.000      +0.151    -          -     -            c41d1d9
   solano_iqc_route_06c   routed, ECO    +0.061   0.000      +0.150    -          -     -            b9697bb
   solano_iqc_route_06d   routed, ECO    +0.337   0.000      +0.146    -          -     -            4a51ef5
   solano_iqc_route_06e   routed, ECO    +0.248   0.000      +0.152    -          0     -            98d131a
   outline_02_iqc_channel routed, ECO    +0.521   0.000      +0.085    0          0     722,322      e8687f9
   outline_02_solano_iqc  routed, ECO    +0.324   0.000      +0.153    0 edges    0     465,617      e8687f9
   metal_eco_01           metal ECO      +0.323   0.000      +0.054    -          0     465,617      06c39b5
   ====================== ============== ======== ========== ========= ========== ===== ============ =======
