===============================================
Whole sign-off run s3 from a fresh clone
===============================================

Run ``signoff_s3`` is the third ``make signoff`` of both levels from a fresh clone with an empty build
folder, at 8 threads for the flow and 8 for sign-off, on a machine of 15 cores and 47 GB. It did not run
at one commit. It was started at commit 3056669 and, since a whole run is longer than a working session,
it was resumed several times in the same clone after ``git pull``; each stage reran only where the
content of its inputs had changed. The table below gives the commit that each part ran at. Slack is in
ps, at SS in ``func_aged`` unless named.

============================================  ============  =====================================================
Part                                          Commit        Note
============================================  ============  =====================================================
Partition, synthesis to detailed route        3056669       first session
Partition ECO stage and views                 629ea31       the ECO's clock step reads clock sinks only
Partition sign-off                            95cfbc1       SIGNOFF PASS, as at the first session
Top synthesis and floorplan                   629ea31
Top placement                                 95cfbc1
Top clock tree, global and detailed route     3b154aa       register branch lead 16 ps
Top ECO stage                                 7f3636f       repairs on the extraction with new nets estimated
============================================  ============  =====================================================

Between 629ea31 and 7f3636f only the top's layout settings and the ECO script changed. The ECO script is
also an input of the partition's ECO stage, so a new ``make signoff`` at 7f3636f runs that stage again;
on the signed-off partition the stage changes nothing (section 1).

1 Partition
===========

The partition's sign-off in ``make signoff`` passed at once, with the figures of run ``signoff_s2``::

    SIGNOFF PASS pce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +28.7 ps, hold +8.5 ps (FF), 77.1 mW, DRC and LVS pass; the run took 32 minutes. The lock check is
not applicable in a clone. The partition's ECO stage found nothing to change::

    [INFO FLW-1101] eco_route.tcl: before the ECO, 0 pins over the slew limit
    [INFO FLW-1103] eco_route.tcl: 0 changed nets, 136255 cells held in place
    [INFO FLW-1108] eco_route.tcl: nothing to route, the routed database stands as it is

Its views were written one corner to a session.

2 Top
=====

The top's stages ran with each partition leg's last H-tree buffer beside the partition's clk pin (commit
c669e21), lane 3 tapped at the input of ``clk_htree_north_4`` (commit 6805dd9), the scan links stitched
from south to north (commit a8faf7a) and the register branch set 16 ps behind the partitions' mean at
global route (commit 3b154aa). The table below gives each stage's summary.

==================  ==========  ==========  ==========  ==========  ==========================
Stage               Setup SS    TNS         Hold SS     Hold FF     Time
==================  ==========  ==========  ==========  ==========  ==========================
Clock tree          -2.7        -3          +15.5       +6.4        15 min
Global route        -7.8        -16         +11.1       +10.0       16 min, no overflow
Detailed route      not read                                        58 min, 1 violation
Final               -38.5       -4,071      -7.2        +1.7        17 min
==================  ==========  ==========  ==========  ==========  ==========================

The clock tree and global route stages are the best of any top so far (``top_boundary``: -34.6 ps at
global route, ``exp6b``: -66.4 ps). The register branch ended 18.6 ps behind the partitions' mean against
the 16 ps target, and the stream's ``mtx_data`` paths, which missed by 66.4 ps in ``exp6b``, no longer
lead. The worst endpoints of the global route stage are the configuration write bus into ``u_part0``
(``u_part0/cfg_wdata[29]``, -7.8 ps).

After extraction lane 3's output registers lead again (-38.5 ps, ``u_out_retime/smp_out_data[1902]``).
The path from ``u_part3``'s clk pin reads::

    318.7  u_part3/clk (pce_part)                      launch clock, late
    770.4  u_part3/smp_out_data[366] (pce_part)        clock to output of the view, 451.6 ps
   1460.2  u_out_retime/smp_out_data[1902]/D           20 buffers on the top, 689.8 ps
   1421.7  data required time                          capture clock at 491.5 ps (early), CRPR 36.6 ps

Its capture clock splits from the launch clock at ``clk_htree_north_3``, so about 300 ps of each clock
path is unshared and pays the late and early derates. Most of the 20 buffers are BUFx3, about 30 ps
each. The detailed route ended with one M2 spacing violation against an obstruction at (199.68, 607.30)
um, on ``u_out_retime/net157841``, which the ECO routes again.

The path's buffers stand as below (probe on the final stage's database, cell origins in um). The run is
about 490 um long, down the corridor beside ``u_part3`` and then south-east to the east edge, with no
detour. Three pairs of buffers stand within 2.0 to 3.3 um of each other, and most of the chain is BUFx3
at a pitch of about 25 um, so the top spends 690 ps where a chain of stronger buffers at a longer pitch
would need about half of that. The pairs were left by design repair on placement parasitics and by
timing repair at global route, which runs without buffer removal (``TOP_GRT_BUFFER_REMOVAL = 0``, since
it made setup worse in run ``top_boundary_rm``).

================  ===================  ======================  ==========
Buffer            Cell                 Origin                  Step (um)
================  ===================  ======================  ==========
place134230       BUFx3                192.7, 725.5            first
place134229       BUFx3                193.5, 702.3            24.0
wire162318        BUFx3                193.9, 688.8            13.9
wire162317        BUFx3 (SLVT)         194.2, 662.0            27.1
place134228       BUFx8                194.5, 635.9            26.4
wire160893        BUFx6f               198.0, 626.1            13.2
wire176326        BUFx4f               198.1, 624.2            2.0
wire176325        BUFx4f               197.1, 600.2            25.0
wire160892        BUFx6f (SLVT)        237.5, 576.5            64.2
wire160891        BUFx6f               266.3, 577.3            29.5
place134227       BUFx10               295.0, 566.2            39.8
place134226       BUFx3                309.2, 538.9            41.5
place134225       BUFx10               320.7, 530.5            19.9
place134224       BUFx3                322.3, 530.0            2.1
place134223       BUFx10               321.7, 518.4            12.2
place134222       BUFx3                322.3, 515.7            3.3
place134221       BUFx3                322.4, 487.4            28.5
place134220       BUFx3                322.7, 452.5            35.2
wire154933        BUFx3                341.3, 452.5            18.6
wire154932        BUFx3 (SLVT)         368.3, 452.2            27.3
================  ===================  ======================  ==========

The register stands at 395.4, 452.0 um.
