Placement after the loop and constraint fixes
=============================================

Runs ``build/rtm_channel/p2`` and ``build/rtm_top/p2`` (commit 5478dae:
DESKEW_DEPTH 2, the FIFO read loop registered at both partition edges, the
two-period bound on the quasi-static partition inputs, views from their own
constraints), then ``build/rtm_channel/p3`` and ``build/rtm_top/p3`` (commit
38d70ee: the partition resized for 52% and the same bound at the top).
Commands: ``make place-rtm_channel cts-rtm_channel views-rtm_channel RUN=pN``,
``make place-rtm_top RUN=pN CHANNEL_RUN=pN``, then ``make report-LEVEL`` and
``make check-LEVEL``, with NUM_CORES=6.

Results
-------

============== ========== ============ =================== ======== =========
Run            Stage      WNS (ps)     WNS without stitch  Hold     Placed
                                       TX (ps)             (ps)     util.
============== ========== ============ =================== ======== =========
rtm_channel/p2 placed     -72.7        +179.1              +11.5    42.1%
rtm_top/p2     placed     -116.4       +46.6               -34.7    n/a
rtm_channel/p3 placed     -72.2        +67.3               +10.1    45.3%
rtm_channel/p3 clock tree -224.5       +21.5               -165.7   n/a
rtm_top/p3     placed     -148.7       +21.7               -31.1    n/a
============== ========== ============ =================== ======== =========

The top's figure without the stitch TX window for p2 was read with the
constraints of commit 38d70ee on the p2 database. Before that commit the
cfg_count_index path into partition 3 missed by 12.4 ps against the
one-period crossing bound, because the partition's view puts 606 ps of its
own path behind the pin.

Lines from the reports::

  rtm_channel/p3 3_place  wns_slow -72.2 ps  tns max -9557.1  hold worst slack min 10.1
     212.2     12  u_rx_train.step[0] -> u_rx_unshift.select[441]
    -72.2      1  u_tx_shift.wires[..] -> stitch_tx_data[..]
  rtm_top/p2 3_place  wns_slow -116.4 ps  tns max -48505.0  hold worst slack min -34.7
      46.6     11  u_rx_check.partial_q[52] -> u_rx_check.acc_data[452]
  -116.4      0  g_channel[2].u_channel/stitch_tx_data[133] -> stitch_tx2_data[133]
  rtm_top/p3 3_place  wns_slow -148.7 ps  tns max -65444.2  hold worst slack min -31.1
      21.7     13  u_rx_check.flit_q[499] -> u_rx_check.acc_data[68]

Diagnosis
---------

The FIFO read loop is gone: the top's worst register path is now the RX CRC
combine and sequence check, 11 to 13 levels with +46.6 ps (p2) and +21.7 ps
(p3). Register-to-register slack is positive at both levels, and so is every
port and crossing path but the stitch TX window. The stitch TX window is the only miss at
both levels. Before the tree the forwarded clock has no latency while its
data leave through a flip-flop, so the window reads about 70 ps short in the
partition and about 115 ps at the top, where two Liberty arcs add up. After
the stock clock tree the partition reads -224.5 ps of setup and -165.7 ps of
hold on these ports, because the stock tree does not match the forwarded
clock's branch to the launch registers. The planned launch spine (a short
branch from the regional gate, fast launch cells and a matched forwarded
clock path) is what closes this window, and it is not built yet.

At DESKEW_DEPTH 2 the partition sized for depth 4 filled only 42.1% of its
core after placement (p2). The core was cut from 286 to 266 rows, which
gives 45.3% after placement (p3), expected to end near 52% after the tree
and repair.

What was not checked
--------------------

No run has been routed. Hold was not repaired at placement, and the hold
figures after the tree include the unmatched stitch TX window. The top's
timing rests on partition views from the tree stage of the partition and on
typical-only SRAM views, so it is an estimate.
