Queue depth at first synthesis
==============================

The queue depth moves the size most, so the first full synthesis was repeated
at each accepted depth to choose the one nearest the planned 50,000
instances. Each run synthesized the RTL of commit 97ab1c1 with the functional
constraints, four threads and ``QUEUE_DEPTH`` set in the environment.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Setup by the synthesis estimate
   * - 2
     - 45,877
     - 10,627
     - 9,109.7
     - met, 4 ps spare
   * - 3
     - 47,168
     - 11,291
     - 9,377.8
     - met, 3 ps spare
   * - 4
     - 49,318
     - 11,955
     - 9,736.5
     - met, 7 ps spare
   * - 5
     - 51,181
     - 12,619
     - 10,035.5
     - met, 26 ps spare
   * - 6
     - 53,840
     - 13,283
     - 10,388.4
     - met, 8 ps spare
   * - 8
     - 56,305
     - 14,611
     - 10,949.0
     - met, 6 ps spare

Each entry adds about 660 registers (four queues of 166 bits) and about
1,300 cells. Depth 4, the planned value, comes nearest 50,000 and stays.
Throughput does not depend on the depth. The flush walk does: it waits for
queue entries, so a flush with atoms in most warps takes about 115 cycles at
depth 4 against about 70 at depth 8.

The latest paths at this stage were the state stage's timestamp update, the
48-bit counters and the queue head into the pack node's length. None missed
the estimate.
