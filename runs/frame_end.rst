Frame end against the next frame start
======================================

The specification allows the next ``isp_fsync`` from the end of the tail on
(section Minimum line period and vertical blanking), while the ended frame's last
residuals, its sums and its solve may still be running. Six faults showed there,
and the testbench run ``frame_end`` now has a case for each, written from the
specification before the RTL was mended. Every case runs with FRAME_ROWS 16,
CALIB_ENABLE 1 and random luma, and checks that the next frame started at exactly
the cycle it names and was accepted. ``+frame_end_case=N`` runs one case alone.

=====  ==================================================  ===========================================
Case   Input (48 lanes, line period 1,800, T the line      Fault before the mend
       sync of row 15)
=====  ==================================================  ===========================================
1      last residual from strip 46 of row 13 (seed          the frame start cleared the queued residual,
       searched and asserted), next frame at T + 10,600     and the ended frame never reported
2      four frames, each next start at T + 10,624           a deferred solve added its step to the angles
                                                            in force when it ran, so the correction
                                                            counted twice
3      next starts at T + 10,624, then T2 + 12,100          a solve's commit cleared a waiting result,
                                                            and the next frame ran on the old angles
4      MAX_STEP +inf, 1e-6 committed during frame 1,        the solve read MAX_STEP of the next frame's
       next frame at T + 10,700                             set (status 0x31 for 0x11)
5      left rows 11 to 15 flat from column 560, next        DEFERRED missing when the frame start fell
       frame at the first accepted cycle, T + 10,587        in the cycle the solve started
6      line period 2,100, next frame at T + 12,124 with     LINE_PERIOD of a late report was the next
       1,800                                                frame's
=====  ==================================================  ===========================================

At 16 lanes the same cases run with the 16-lane tail (T + 5 line periods + 3,099
for the first accepted cycle) and a line period of 3,302 (3,602 in case 6), through
``make bench-16``, which ``make signoff`` and CI run. The sign-off command reads the
RTL at its default of 48 lanes for its mutants, so it can't take the 16-lane build
as an extra bench: tried so, with no mutant on, the 16-lane run failed on the
48-lane RTL (RESIDUAL_COUNT 317 against the model's 332).

The run on the RTL of commit 00b0847, with the final testbench, failed every case
at both lane counts::

    48 lanes
    ERROR [1] at cycle 71348: case 1: frame 1 gave no report by the end of frame 2
    ERROR [3] at cycle 258363: case 2: frame 4 runs on frame 2's result: angles 384c8afb b94e7136 ba30de79 (roll, pitch, yaw), expected 38c0687e b8890030 b9373029
    ERROR [4] at cycle 381024: case 3: frame 3 runs on frame 1's result: angles 00000000 00000000 00000000 (roll, pitch, yaw), expected 38f05a92 37b0add0 3a03126f
    ERROR [5] at cycle 490490: case 4: frame 1 report: SOLVER_STATUS 31, expected 11
    ERROR [7] at cycle 562219: case 5: frame 1 report: SOLVER_STATUS 01, expected 11
    ERROR [8] at cycle 639984: case 6: frame 1 report: LINE_PERIOD 1800, expected 2100
    16 lanes
    ERROR [1] at cycle 126932: case 1: frame 1 gave no report by the end of frame 2
    ERROR [3] at cycle 432635: case 2: frame 4 runs on frame 2's result: angles b8e6cf16 b90ec209 b9bc57d0 (roll, pitch, yaw), expected 379a2f82 b794d8d0 39139a1d
    ERROR [4] at cycle 649953: case 3: frame 3 runs on frame 1's result: angles 00000000 00000000 00000000 (roll, pitch, yaw), expected 38ed31e9 3885c120 3a03126f
    ERROR [5] at cycle 846556: case 4: frame 1 report: SOLVER_STATUS 31, expected 11
    ERROR [7] at cycle 973869: case 5: frame 1 report: SOLVER_STATUS 01, expected 11
    ERROR [8] at cycle 1105716: case 6: frame 1 report: LINE_PERIOD 1800, expected 3602

The mended RTL passes all six at both lane counts (``frame_end case N: PASS`` for
N = 1 to 6, then ``BENCH PASS``), and the eleven other runs still pass.

The mends
---------

A frame start now discards only an abandoned frame's residuals. An ended frame's
queue, sums and count complete after it, on intrinsics that the normal equations
hold from the end of the rows, and the sums clear at the next frame's first
residual. Two RTL assertions check that no residual meets the ended frame's sums
and that a solve ends before the next frame's tail replaces its context. The
solver copies the frame's DAMPING, EPSILON, PIVOT_MIN, MAX_STEP, MIN_RESIDUALS,
CALIB_ENABLE and angles at the end of its tail (241 flops) and solves from that
copy. The angle update runs into temporary registers ahead of the commit point,
and a solve that reaches that point while an earlier result still waits reports
at once with DEFERRED and holds until a frame start has applied the waiting
result, so results apply in order, one at each frame start. DEFERRED is set by
any frame start between the end of the tail and the end of the solve. LINE_PERIOD
is stored at the last row's line sync only. The solve and its rebuild take 12
cycles more, 2,848 from the end of the rows (report cycles of the workload run,
62,422 against 62,410).

Weaknesses
----------

* A load that arrives while a solve holds ends that solve without a result, but
  the solve has already reported APPLIED with DEFERRED. The load's own build then
  sets all angles, so no wrong angles apply, but that report's APPLIED is not
  true. No test covers it.
* Under sustained blanking shorter than the solve, once a result is deferred every
  later one waits an extra frame, until a frame without a result (LOW_COUNT, a
  rejected or skipped solve) or a load.
* At 16 lanes case 6 starts the next frame with one line of 1,800 cycles, below
  that lane count's minimum line period, because a legal line would end after
  the report. Rows 0 to 4 start no burst, so no pass is cut.
