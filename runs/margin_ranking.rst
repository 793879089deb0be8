Stage margin ranking
====================

The margin check (``make check-margins-LEVEL``) compares the slack of the worst 1,000 endpoints
after routing with their slack at placement, clock tree synthesis and global routing. Beside each
stage's report it writes ``checks/margins_STAGE.tsv``, which holds every one of those endpoints with
its loss and the worst path to it at the stage and on the routed database. ``make margin-ranking``
sorts each table into classes of endpoint. The figures below were made by both targets at commit
``6fe8a1c`` on a copy of the build of the sign-off run at commit ``22713cc`` (run record Sign-off of
the merge strip and lockup layouts). The check's reports were the same as that run's, line for line,
with the same verdicts.

Decomposition
-------------

A path's slack is split as capture + check - launch - data. Launch is the edge time of an ideal
clock, the arrival at the launching register's clock pin on a propagated one, or the arrival at a
start port, which holds the port's input delay and the latency of its reference register. Capture is
the clock arrival at the capturing register, credited with the pessimism removed on the common clock
path. Check is the setup or recovery time with the uncertainty. The routed side is timed on the ECO
stage's database in the functional, shift and limits modes at both corners on each corner's
extraction, as the routed endpoint table was, and its slacks match that table to 0.0001 ns at both
levels.

The loss of an endpoint then splits into four parts, in ns of slack lost:

.. list-table::
   :header-rows: 1

   * - Part
     - Change from the stage to the routed database
   * - clock
     - launch arrival gained less capture arrival gained
   * - data
     - data delay gained
   * - check
     - setup time and uncertainty gained
   * - rest
     - the stage slack that the check uses less the slack of the path timed here, mostly the
       allowance that the check adds to the endpoints missing from the stage's own list (top
       0.177, 0.423 and 0.097 ns, partition 0.088, 0.073 and 0.063 ns at the three stages)

The columns Clock, Data, Check and Rest below are means over the endpoints of a class that lose
slack, and Dominant names the largest. Where the worst path starts elsewhere at the two databases
(195 of the top's 491 endpoints over the margin at placement), the split compares two paths.

Classes
-------

Every endpoint takes the first class that fits it.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
   * - reset release
     - recovery and removal checks, ``RESET_B`` and ``SET_B`` pins, and paths from a reset
       synchronizer or from ``rst_n`` or ``axi_aresetn``
   * - scan in functional mode
     - paths from or to a ``scan_in`` or ``scan_out`` port or partition pin
   * - partition links
     - at the top, paths from or to ``u_corner_turn.partition_link[*]`` or a partition's ``tone_*``
       pins; in the partition, paths from or to its ``tone_*``, ``result_*`` and ``cfg_*`` ports
   * - port budgets
     - other paths from or to a port
   * - clock branch offsets
     - the clock part is more than half of the loss
   * - data
     - the rest

Top
---

The 99th percentile losses are 2.798, 0.942 and 0.636 ns against margins of 0.20, 0.15 and 0.10 ns.
Between the paths as timed by the check, without the rest, they are 2.622, 0.538 and 0.542 ns.

   ==============  =======================  =========  ====  ======  =======  ======  ======  ======  ======  ========
   Stage           Class                    Endpoints  Over  Median  Largest  Clock   Data    Check   Rest    Dominant
   ==============  =======================  =========  ====  ======  =======  ======  ======  ======  ======  ========
   placement       reset release            37         37    2.370   3.162    0.390   1.628   0.125   0.172   data
                   scan in functional mode  7          6     1.253   1.661    0.260   0.959   0.000   0.177   data
                   partition links          299        218   0.741   2.355    0.112   0.586   -0.002  0.127   data
                   port budgets             100        100   0.773   1.471    0.290   0.496   -0.005  0.009   data
                   clock branch offsets     238        25    0.051   2.291    0.099   0.006   -0.015  0.001   clock
                   data                     319        105   -0.034  1.607    -0.268  0.913   -0.019  0.103   data
   clock tree      reset release            37         27    0.559   0.643    -0.034  0.219   0.005   0.268   rest
                   scan in functional mode  7          5     0.457   0.705    0.012   -0.069  0.000   0.418   rest
                   partition links          299        106   0.084   1.120    0.010   0.147   0.002   0.144   data
                   port budgets             100        46    0.147   0.376    0.123   0.161   0.000   -0.073  data
                   clock branch offsets     131        0     0.010   0.124    0.027   -0.008  0.000   0.000   clock
                   data                     426        93    -0.025  1.083    -0.003  0.247   -0.006  0.147   data
   global routing  reset release            37         33    0.277   0.489    -0.049  0.248   0.000   0.071   data
                   scan in functional mode  7          0     -0.067  0.098    -0.004  0.045   0.000   0.027   data
                   partition links          299        80    0.027   0.635    0.007   0.096   0.001   0.024   data
                   port budgets             100        97    0.343   0.421    0.439   -0.137  0.001   0.029   clock
                   clock branch offsets     105        0     0.004   0.089    0.022   -0.012  0.000   0.001   clock
                   data                     452        99    -0.002  0.827    -0.001  0.240   -0.005  0.027   data
   ==============  =======================  =========  ====  ======  =======  ======  ======  ======  ======  ========

At placement every class but the clock branch offsets loses mostly data. Of the 37 reset release
endpoints, 31 are recovery pins in the FFT behind the core reset synchronizer and three are the
FFT's delay-line clock gate enables, which the same synchronizer drives.
``u_fft.stage1.out_data[23]`` reaches its ``RESET_B`` through 8 buffers in 2.16 ns at placement and
through 15 in 4.35 ns after routing, and the synchronizer's clock arrives 0.42 ns after that
register's. The AXI copies (``u_axi_config.*_copy``, in the data class) start at the clock divider's
register, and after routing their path holds two hold delay cells (1.05 ns together) and eight
repair buffers in a row. The partition links lose 0.59 ns of data at placement, on paths from the
corner turn's ``first_*`` and ``second_*`` registers to the link registers. The port budgets are the
``result_ready`` paths into the result merge.

At the clock tree stage the check's allowance of 0.423 ns is the largest part of the reset release
and scan losses, and 0.40 ns of the 0.942 ns percentile. At global routing the loss over the margin
lies in data on the partition links (80 endpoints), in the FFT's stages 4 to 6 behind the twiddle
products and the AXI copies (99 data endpoints), and in the 97 ``result_ready`` paths. The worst
path to 14 of the 40 ``result_data`` registers starts elsewhere at the stage, so that class's clock
part of 0.44 ns stands against a data part of -0.14 ns.

Partition
---------

The 99th percentile losses are 0.330, 0.240 and 0.129 ns against margins of 0.20, 0.45 and 0.25 ns,
and 0.250, 0.168 and 0.077 ns without the rest. No endpoint of the 1,000 is a reset, scan or output
port path.

   ==============  ====================  =========  ====  ======  =======  ======  ======  ======  =====  ========
   Stage           Class                 Endpoints  Over  Median  Largest  Clock   Data    Check   Rest   Dominant
   ==============  ====================  =========  ====  ======  =======  ======  ======  ======  =====  ========
   placement       partition links       38         37    0.278   0.500    0.228   0.018   -0.019  0.088  clock
                   clock branch offsets  376        0     0.088   0.184    0.089   0.015   -0.018  0.006  clock
                   data                  586        44    -0.003  0.298    0.029   0.084   -0.019  0.023  data
   clock tree      partition links       38         0     0.066   0.253    0.002   0.065   0.000   0.046  data
                   clock branch offsets  56         0     0.005   0.092    0.006   -0.001  0.000   0.003  clock
                   data                  906        0     0.009   0.262    -0.002  0.043   0.000   0.019  data
   global routing  partition links       38         0     0.038   0.097    0.008   0.016   0.001   0.028  rest
                   clock branch offsets  146        0     0.007   0.023    0.008   0.000   0.000   0.000  clock
                   data                  816        0     0.035   0.148    -0.001  0.037   0.000   0.010  data
   ==============  ====================  =========  ====  ======  =======  ======  ======  ======  =====  ========

At placement 81 endpoints lose more than 0.20 ns. 37 of them are the output stage's ``result_data``,
``skid_data`` and ``result_last`` registers, all from the ``result_ready`` input port. That port's
input delay of 3.333 ns is taken from the register nearest the mean clock arrival of the tree, and
at placement the clock is ideal, so no latency enters either side. After routing the reference
register (under the factor engine's clock gate) is reached at 1.816 ns and the output stage's
registers (under the core clock gate) at 1.58 to 1.63 ns, so these paths lose 0.18 to 0.24 ns to the
clock alone. Their data part is small on average, but the nine worst gain 0.18 to 0.21 ns. On the
worst (``result_data[34]``), 0.111 ns of it is a hold buffer placed behind the port's input buffer,
since the port's minimum input delay is 0, and the rest comes from a larger first gate and loads up
to 0.003 pF heavier on the four gates after it. None of the 37 is in the stage's own list, whose
slacks end at 0.748 ns, so each also carries the check's allowance of 0.088 ns.

The other 44 are in the data class, mostly in the factor engine's micro-rotation stages and the
estimate's scaled outputs. They gain 0.131 ns of data, 0.062 ns of clock and 0.062 ns of rest on
average, and 26 of them start elsewhere after routing. On a path with the same start point and the
same cells (``pipes[0].lane.factor.units[1].lane.out_u[15]``, 0.148 ns of data), every load is
within 0.001 pF of the placement estimate, so the wire estimate is not what moves. The launching
register's clock to output delay grows from 0.309 to 0.358 ns because the ideal clock has no slew at
placement (0.075 ns after routing), and each of the 28 cells behind it is 0 to 8 ps slower.

Unchecked
---------

The classes are matched by the names of this design. The launch arrival of a path from a macro or
latch is taken at its clock pin, and a start point without a register clock counts its whole arrival
as launch. The split was checked to add up to each path's slack within 0.0002 ns on all 6,000 rows,
but the path of every endpoint was not compared with a timing report.