Equivalence
===========

The last netlist of each level's flow was checked against the RTL in function mode with ``make
equiv`` at commit ``e3d2b92``, on 3 threads. At the partition this is the routed netlist (28,845
cells and 32,064 fill cells), at the top the netlist written from the global-route database (40,980
instances, the four partitions and six SRAMs among them). SRAMs and, at the top, the partitions are
compared at their pins. The scan outputs are left out on both sides, and scan enable and test mode
are held low.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Result
     - Check time
   * - detect_partition
     - ``route/detect_partition.v``
     - equivalent
     - 13 s
   * - bullace_mrx
     - ``groute/bullace_mrx.v``
     - equivalent
     - 8 s, after 40 s to write the netlist

Partition
---------

The first runs gave no answer: after 5 minutes without a reset, and after the whole time limit of
30 minutes with the reset held. The 82 points that the checker could not close were the result
and skid registers of the result output. Their data come from the buffer head, which reads
``words[read_pointer*41 +: 41]`` of a three-entry buffer. A read pointer of 3 reads past the end,
which the RTL leaves unknown and the netlist fills with some value. The pointer wraps at 2 and
never reaches 3, but the checker did not find that invariant. The check now lets an unknown of
the reference take any value wherever the reference holds one that the RTL leaves open, which
passed in 14 s. Unknowns that come only from constant case defaults stay strict.

Top
---

The top has several clocks (the gated core clock, the divided AXI clock through its multiplexer,
and the partitions' clock pins), and with the guard against pulses on clocks and resets the checker
gave no answer after 30 s. The guard is off at the top, so glitches on clocks and resets are not
checked there. The top's unknowns are all constant case defaults and stay strict.

Bad inputs
----------

Each bad netlist is a copy given to ``make equiv-LEVEL NETLIST_LEVEL=copy``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
     - Time
   * - Routed partition, ``result_data[0]`` inverted before the port
     - not equivalent, fails
     - 42 s
   * - Top at global route, ``result_data[0]`` inverted before the port
     - not equivalent, fails, the inverter named
     - 18 s
   * - Routed partition, one NAND2 of the detect engine changed to a NOR2
     - no answer within the 600 s limit, fails, the changed gate named
     - 528 s

Not checked: scan shift mode, glitches at the top, the partitions' contents at the top (checked
at their own level), and the top after detailed routing, which it has not reached.
