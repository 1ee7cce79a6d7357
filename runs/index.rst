Runs
====

Each row is one flow run of a level, in build/LEVEL/RUN. Slack is at the slow
corner with 5% derate and the locked uncertainty. Placement runs have ideal
clocks, so the stitch TX window is listed apart: it compares each data wire with
its forwarded clock, which has no latency before the tree (see First placement
of both levels). Overflow is global placement's unless a row says global
route. Run history tells the runs from m1 on, newest first, with what each
found.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - WNS without stitch TX (ps)
     - Hold (ps)
     - Overflow
     - Cells
     - Area (um2)
     - Record
   * - rtm_channel/main
     - 26dc97b
     - placed
     - -159.6
     - -10,781
     - -159.6
     - n/a
     - 0.099
     - 30,057
     - 4,239
     - First placement of both levels
   * - rtm_channel/main
     - 26dc97b
     - clock tree
     - -383.5
     - -49,660
     - n/a
     - n/a
     - n/a
     - 30,762
     - 4,455
     - First placement of both levels
   * - rtm_top/main
     - 26dc97b
     - placed
     - -375.2
     - -72,138
     - -375.2
     - -51.5
     - 0.099
     - 37,013
     - 5,316
     - First placement of both levels
   * - rtm_channel/p2
     - 5478dae
     - placed
     - -72.7
     - -9,590
     - +179.1
     - +11.5
     - 0.0997
     - 29,732
     - 4,027
     - Placement after the loop and constraint fixes
   * - rtm_top/p2
     - 5478dae
     - placed
     - -116.4
     - -48,505
     - +46.6 (with the constraints of 38d70ee)
     - -34.7
     - 0.0993
     - 45,975
     - n/a
     - Placement after the loop and constraint fixes
   * - rtm_channel/p3
     - 38d70ee
     - placed
     - -72.2
     - -9,557
     - +67.3
     - +10.1
     - 0.0989
     - 29,687
     - 4,030
     - Placement after the loop and constraint fixes
   * - rtm_channel/p3
     - 38d70ee
     - clock tree
     - -224.5
     - -29,202
     - +21.5
     - -165.7
     - n/a
     - n/a
     - n/a
     - Placement after the loop and constraint fixes
   * - rtm_top/p3
     - 38d70ee
     - placed
     - -148.7
     - -65,444
     - +21.7
     - -31.1
     - 0.0992
     - 45,803
     - n/a
     - Placement after the loop and constraint fixes
   * - rtm_channel/sp1
     - cdfe3ec
     - clock tree (spine trials)
     - see record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Launch spine and trunk
   * - rtm_top/tx1
     - cdfe3ec
     - clock tree (trunk trial)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Launch spine and trunk
   * - rtm_channel/r1
     - cdfe3ec
     - global route (stopped)
     - -25.5
     - -25.5
     - -25.5
     - -209.2
     - 0 (global route)
     - n/a
     - n/a
     - Launch spine and trunk
   * - rtm_channel/r2
     - 8392e25
     - routed, ECO, GDS
     - -9.3 (sign-off, stitch TX)
     - see record
     - met (sign-off, SS)
     - met func, -66.7 shift
     - 0 (global route), 0 DRC
     - 29,802
     - 4,253
     - First routed partition
   * - rtm_channel/r4
     - 75faa19, 337e89d
     - routed, ECO, GDS
     - -9.5 (sign-off, stitch TX)
     - see record
     - met (sign-off, SS)
     - +5.6 func, -151.3 shift
     - 0 (global route), 0 DRC
     - 29,792
     - 4,220
     - First full pass of both levels
   * - rtm_top/pv, t3a, t3b
     - 75faa19
     - global route, one pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,484 to 15 (global route)
     - n/a
     - n/a
     - First full pass of both levels
   * - rtm_top/t3
     - 75faa19
     - global route, detailed route
     - -254.5 at global route (scan inputs, since given a shorter budget)
     - n/a
     - n/a
     - +10.0 after repair at global route
     - 0 (global route)
     - n/a
     - n/a
     - First full pass of both levels
   * - rtm_top/t3 (sign-off)
     - 4025258
     - whole sign-off
     - -94.8 (status snapshot)
     - see record
     - -3.5 stitch TX window
     - -7.4 func FF, -361.4 shift
     - 6 DRC on the trunk
     - 32,832 synthesized
     - 6,024
     - Top: whole sign-off of run t3, power grid and test ports
   * - rtm_top/t4
     - 578fbf0 (first clock hook)
     - clock step, global route stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Second pass
   * - rtm_channel/r4e
     - 1e928e2, 51aeb25
     - r4 with the scan-leg ECO, GDS
     - -9.5 (sign-off, stitch TX)
     - see record
     - met (sign-off, SS)
     - -59.7 shift (slack check before the net fix)
     - 0 DRC
     - see record
     - see record
     - Second pass
   * - rtm_top/t5
     - 578fbf0, cc1c8ff; ECO 75fb89a
     - routed, ECO, GDS, whole sign-off
     - -51.4 (status snapshot)
     - see record
     - stitch TX window met
     - -17.2 func FF, -156.9 shift
     - 0 (global route), 0 DRC from the router
     - 32,832 synthesized, 40,059 placed
     - see record
     - Second pass
   * - rtm_channel/p1
     - 9f8a138 (working tree)
     - placed, 200 rows; clock step tried four ways
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,554 synthesized
     - 49.3% of logic cells
     - The 6:1 outline
   * - rtm_channel/p2
     - 9f8a138
     - placed, 190 rows; clock step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,554 synthesized
     - 52.0% of logic cells
     - The 6:1 outline
   * - rtm_channel/p2
     - 9f8a138, ECO of the same commit
     - routed, ECO, GDS, whole sign-off
     - -10.0 (sign-off, stitch TX)
     - see record
     - +16.1 (sign-off, SS)
     - +7.1 func, -79.3 shift
     - 0 DRC
     - 29,319 placed
     - 4,124
     - The 6:1 outline
   * - rtm_top/t6
     - 60a496d (working tree before it)
     - placed
     - -74.8 (status snapshot, ideal clocks)
     - -18,361
     - n/a
     - -4.0
     - n/a
     - n/a
     - n/a
     - The 6:1 outline
   * - rtm_top/t6
     - 60a496d
     - clock step, four tries; global route
     - -8.8 (scan_out[15], global route)
     - -8.8 (register paths met)
     - n/a
     - +10.0 after 2,918 hold buffers
     - 0 (global route)
     - n/a
     - n/a
     - The 6:1 outline
   * - rtm_top/t6
     - 60a496d; ECO of the same commit
     - routed, ECO, GDS, whole sign-off
     - -35.9 (scan outputs), -7.6 registers
     - see record
     - stitch TX window setup side met
     - -11.8 func FF, -90.5 shift
     - 0 (global route), 0 DRC
     - 33,661 synthesized, 43,850 placed
     - see record
     - The 6:1 outline
   * - rtm_channel/signoff
     - e1c98fc; ECO of 6cf39d3
     - release run: routed, ECO, GDS, whole sign-off
     - -1.6 (stitch TX window, SS)
     - see record
     - registers met
     - +20.6 registers, +0.4 window, -75.8 shift
     - 0 DRC
     - 30,554 synthesized, 29,319 placed
     - 4,124
     - The release runs
   * - rtm_top/signoff
     - 99e3034; ECO of ad1f1aa
     - release run: routed, ECO, GDS, whole sign-off
     - -51.2 (scan outputs), -37.3 registers
     - see record
     - stitch TX window met
     - -25.1 func FF, -158.7 shift
     - 0 (global route), 0 DRC
     - 33,661 synthesized, 42,851 placed
     - see record
     - The release runs
   * - rtm_top/r1
     - ECO of the scripts of eb4ee71 before its clock-leaf step and dont-use fix
     - repair ECO trial on a copy of the release run, timing sign-off only
     - -165.4 (a delay cell on a 170 um net)
     - see record
     - stitch TX window met by the ECO's timing
     - func FF met, -18.8 shift SS
     - 0 DRC after the ECO's routing
     - see record
     - see record
     - The top's repair ECO
   * - rtm_top/r2, kept as rtm_top/signoff
     - 99e3034; ECO of eb4ee71
     - repair ECO with shift-mode hold and clock-leaf steps, GDS, whole sign-off
     - -10.2
     - see record
     - stitch TX window met by the ECO's timing
     - -21.7 func FF, -33.0 shift TT
     - 0 DRC after the ECO's routing
     - see record
     - see record
     - The top's repair ECO
   * - rtm_channel/s1
     - trial SDC, not committed
     - shift-mode stitch budgets from the launch spine, ECO stopped
     - n/a
     - n/a
     - n/a
     - -179.7 shift SS (RX inputs, new budget)
     - n/a
     - n/a
     - n/a
     - The top's repair ECO
   * - rtm_top/r3
     - 2 working-tree changes on b9162e5, not committed
     - repair ECO of r1 with the clock-leaf copies beside their buffers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The first make signoff (killed by the kernel's out-of-memory killer in detailed routing, at 21 GB beside run m1)
   * - rtm_top/r4
     - 2 working-tree changes on b9162e5, not committed
     - as r3, with a shift-mode hold margin of 22 ps; sign-off timing only
     - -52.7
     - see record
     - stitch TX window met by the ECO's timing
     - -10.1 func FF, -33.6 shift TT
     - 0 DRC after the ECO's routing
     - see record
     - see record
     - The first make signoff
   * - rtm_channel/signoff and rtm_top/signoff of m1
     - b9162e5, make signoff on a clean clone
     - both levels from an empty build folder to GDS, whole sign-off, own checks afterwards
     - -25.7 (top)
     - see record
     - -1.6 TX window (partition)
     - -5.4 func FF, -35.3 shift FF (top)
     - 2 M6 spacing markers at the top
     - see record
     - see record
     - The first make signoff
   * - rtm_top/r5
     - 2 working-tree changes on b9162e5, not committed
     - repair ECO of m1's routed top, typical corner in the shift-mode step, copies beside their buffers
     - n/a
     - n/a
     - n/a
     - shift-mode step as in m1 (-113.9 to +3.4 ps by its own timing, 444 cells)
     - n/a
     - n/a
     - n/a
     - The first make signoff (stopped before its sign-off; the machine, and the folder with it, was replaced)
   * - rtm_channel/signoff and rtm_top/signoff of m2
     - 3fe0cd6, make signoff on a clean clone
     - both levels from an empty build folder to GDS, whole sign-off, own checks
     - -25.7 (top)
     - see record
     - -1.6 TX window (partition)
     - -5.4 func FF, -35.3 shift FF (top)
     - 2 M6 spacing markers at the top
     - see record
     - see record
     - The second make signoff (run m2) and the trunk clearance
   * - rtm_top/e1
     - dc6bcc3 (last routing pass 3bae746), on m2's routed top and partition
     - top ECO with the trunk clearance and two repair rounds, whole sign-off of the top
     - +0.3
     - 0
     - +0.3
     - met func at every corner; shift -36.8 at FF (28 endpoints)
     - 3 M6 spacing markers at the trunk
     - 44,052 placed
     - 6,085
     - The second make signoff (run m2) and the trunk clearance
   * - rtm_top/e2
     - f200e9c, on m2's routed top and partition
     - top ECO (gated registers in the shift-mode step, trunk blockages, slew sizing, leaf split at repair buffers), whole sign-off of the top
     - +0.3
     - 0
     - +4.9
     - met func and shift at every corner (shift +10.4 at SS)
     - 0 routing violations
     - 44,751 placed
     - 6,174
     - The top ECO on run m2's routed top (runs e2 and e3)
   * - rtm_top/e3
     - ee438a5, on e2's ECO result
     - one more ECO round with the clock buffers on supply straps, whole sign-off of the top
     - +0.3
     - 0
     - +3.3
     - met func and shift at every corner (shift +11.7 at SS)
     - 0 routing violations
     - 44,758 placed
     - 6,175
     - The top ECO on run m2's routed top (runs e2 and e3)
   * - m3, m4 and m5 (both levels)
     - 51d88c6, a5d2cfb and 01c9521, make signoff on clean clones
     - stopped in the partition's stages after 21, 46 and 20 minutes, each for a later commit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run e5: the clock-chain step and the clock lift, and the partitions' input transitions
   * - rtm_top/e5
     - bd0e862, on e3's ECO result
     - one ECO round with the clock-chain step and the clock lift; clock figures and sign-off of slack, clocks and electrical
     - -19.1 (4 endpoints, after the lift)
     - -29.8
     - -19.1
     - met (worst +0.1)
     - 0 routing violations
     - see record
     - see record
     - Run e5: the clock-chain step and the clock lift, and the partitions' input transitions
   * - rtm_channel/signoff and rtm_top/signoff of m6
     - 19bc9fd (levels), f615dd5 (ECO and sign-off), make signoff on a clean clone, resumed at the top's ECO
     - both levels to GDS with the clock lift and the partitions' input budget; sign-off of both levels and the own checks
     - -25.3 (top, 10 endpoints)
     - -175.7
     - -25.3
     - -0.1 func and shift FF (top)
     - 0 routing violations
     - see record
     - 6,352.8 (top cells)
     - Run m6: make signoff with the clock lift and the partitions' input budget
   * - rtm_top/m6b
     - 7b43934
     - one more ECO round (3) on m6's final top, with the ports' budgets measured again from the extracted tree; sign-off of slack, clocks, electrical and routing
     - +0.3 (TX window)
     - 0
     - +7.7
     - +13.6 func FF, +0.7 shift FF
     - 0 routing violations
     - see record
     - see record
     - Run m6b: port budgets from the extracted tree in the top's ECO
   * - rtm_channel/px
     - eb22fee with the RX delay line on (3 stages)
     - partition to GDS, ECO and views; sign-off of slack, clocks, electrical and routing
     - -2.9 (TX window, 39 pins; -0.6 at TT)
     - -48.1 (TX window)
     - met
     - -52.3 shift SS (15 endpoints, no RX register among them)
     - 0 routing violations
     - 136 x 3 delay cells added
     - see record
     - Run px: a delay line on the partition's stitch RX inputs
   * - rtm_channel/signoff and rtm_top/signoff of m7
     - eb22fee, make signoff on a clean clone (partition sign-off OPEN as in m2), stopped at the landing in the top's sign-off
     - both levels to GDS with the ports' budgets measured in each of three ECO rounds and a lift window of 405 ps; the top's sign-off with --only slack, clocks, electrical and routing; make measure-clocks
     - -58.8 (top, 7 endpoints into u_training.fifo_error[3])
     - -133.1
     - -58.8
     - met at every corner in both modes (top)
     - 0 routing violations
     - see record
     - see record
     - Run m7: make signoff with the ports' budgets from the extracted tree
   * - rtm_channel/pz
     - c084ae9 with the working tree of 9061cb7 and e869fdc (budget 65 ps, repair margin 10 ps)
     - m8's placement; tree and routing with the RX delay line; the ECO with the scan leg and the shift-mode repair; sign-off with --only
     - -1.3 (TX window hold side, SS)
     - see record
     - -1.3
     - -0.8 (shift mode, FF)
     - 0 routing violations
     - see record
     - see record
     - Run pz: the partition's stitch ports budgeted at the pins in shift mode
   * - rtm_channel/pw
     - e869fdc with eight spine leaves (728898c without the leaf flavours)
     - m8's placement; tree and routing with eight leaves and the line; the ECO with the drive step; sign-off with --only
     - -0.5 (TX window hold side, SS)
     - see record
     - -0.5
     - met in both modes
     - 0 routing violations
     - see record
     - see record
     - Runs pw and pw2: eight spine leaves, a drive step and leaf flavours
   * - rtm_channel/pw2
     - 728898c
     - pw's routed database; the ECO with a flavour for each spine leaf; the whole sign-off
     - +1.1 (TX window setup side, SS)
     - 0
     - +1.1
     - +0.6 (TX window hold side, SS)
     - 0 routing violations
     - see record
     - cell area 4,180
     - Runs pw and pw2: eight spine leaves, a drive step and leaf flavours
   * - rtm_channel/signoff and rtm_top/signoff of m8
     - c084ae9, make signoff on a clean clone, stopped in the top's first ECO round
     - both levels through routing and the partition's ECO; the top's first ECO session, which read as m6's and m7's
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
     - Run m8: make signoff of c084ae9, stopped in the top's first ECO round
   * - rtm_channel/signoff of m9
     - 9c7b4a9, make signoff on a clean clone, stopped at the top's synthesis
     - the partition from synthesis through its ECO and views; its sign-off step and own checks
     - +1.1 (TX window setup side, SS)
     - 0
     - +1.1
     - +0.6 (TX window hold side, SS)
     - 0 routing violations
     - see record
     - cell area 4,180
     - Run m9: make signoff of 9c7b4a9, the partition signed off
   * - rtm_top/t9
     - 49e012c, on a copy of pw2's partition (m9's views)
     - synthesis through routing; the first ECO round stopped in detailed routing
     - see record
     - see record
     - see record
     - see record
     - 0 routing violations before the ECO
     - see record
     - see record
     - Runs t9 and t9u: the top on m9's partition, and the upper clock split
   * - rtm_top/t9u
     - the next commit's ECO on t9's routed top
     - the ECO with the upper clock split
     - see record
     - see record
     - see record
     - see record
     - 0 routing violations after the first round
     - see record
     - see record
     - Runs t9 and t9u: the top on m9's partition, and the upper clock split
   * - rtm_channel/signoff of m10
     - 1fd2cc2, make signoff on a clean clone, resumed at the ECO on 05f06a9 and bc18858
     - synthesis through routing; the shift-mode hold step stopped twice (RSZ-3009), then the run was dropped
     - see record
     - see record
     - see record
     - see record
     - 0 global-route overflow
     - see record
     - see record
     - Runs m10 and m11: make signoff of the repaired RTL
   * - rtm_channel/signoff of m11
     - 3c739e8, make signoff on a clean clone
     - synthesis through routing (0 violations); the ECO stopped in the window step, its detailed routing at 492 violations for 60 iterations
     - see record
     - see record
     - see record
     - see record
     - 0 global-route overflow
     - 30,203 synthesized
     - synthesis 3,754
     - Runs m10 and m11: make signoff of the repaired RTL
   * - rtm_channel/signoff of p12
     - m11's routed partition (3c739e8), ECO at 430afb7 to a865848
     - ECO, views and sign-off: SIGNOFF PASS
     - +0.6 (the TX window's setup side)
     - 0
     - see record
     - +0.5 (the window's hold side); shift +3.3 at FF
     - 0 router violations
     - 29,954 placed
     - 4,199
     - Run p12: the partition's ECO on run m11's routed database, SIGNOFF PASS
   * - rtm_top/signoff of t12
     - 3c739e8 on p12's partition; clock step ab442de, ECO a865848, sign-off d839043
     - clock tree, routing (0 violations), three ECO rounds and sign-off: SIGNOFF FAIL
     - -106.1
     - see record
     - see record
     - +8.0 at FF
     - 0 router violations before the ECO
     - 46,285 placed
     - 6,357
     - Run t12: the top of the repaired RTL on run p12's partition
   * - rtm_top/signoff of t14
     - c785b7e on p12's partition; ECO 16a5e5f to 2e235a9
     - synthesis to routing (0 violations), three ECO rounds and sign-off: SIGNOFF FAIL
     - +9.6 (functional); shift mode -35.2 at WC
     - see record
     - see record
     - see record
     - 0 global-route overflow
     - see record
     - see record
     - Run t14: the top of the second RTL repair on run p12's partition
   * - rtm_top/signoff of t15
     - 14dde56 on p12's partition; ECO 29f2ab7, sign-off 0f4a845
     - synthesis to routing (0 violations), three ECO rounds and sign-off: SIGNOFF PASS
     - +0.3 (the TX window's output check)
     - 0
     - +4.8
     - +0.6 at SS
     - 0 global-route overflow
     - 51,984 placed
     - 6,927
     - Run t15: the top of the third RTL repair on run p12's partition
