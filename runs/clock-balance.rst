Clock balance between the levels
================================

The trees are meant to give every register of the design the same ``clk``
arrival: the four channels by being one block, the ingress by matching the
channel's insertion delay, and the top by balancing its trunk to the
partition registers. ``cfg_clk`` enters on its own port with ``clk``'s
rising edges, so its tree must follow ``clk``.

Top, first route
----------------

The first route of ``sch_top`` met timing (83.5 ps of setup slack at SS and
11.6 ps of hold slack at FF) but its trees were far apart. The tree builder
gave the ``clk`` sinks 115.7 to 352.3 ps of latency (the partition pins
early, by their internal delay) and the ``cfg_clk`` registers 150.0 to
158.4 ps. Hold repair after the tree started from −81.0 ps at
``u_channel0/cfg_t_wr[1]``:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1065 hold buffers.

The ``cfg_clk`` registers were clocked about 190 ps before the ``clk``
registers, and the register fields that they send to the channels needed
1,065 hold buffers. The partitions were not balanced either. After routing,
the ingress clock pin saw the clock at 99.0 ps and the channel pins at 137.0
to 148.4 ps (SS). With the blocks' own register arrival measured afterwards
(201.8 ps for the ingress and 180.6 ps for the channel), that puts the
ingress registers about 28 ps and the channels' up to 12 ps before the top's
(328.9 ps). The block figures come from a later build, so these are
estimates.

Ingress against channel
-----------------------

The ingress was first padded to the channel's arrival as read with the
constraints' ``BUFx2`` driver on the clock port. That driver slows the
channel's root more than the ingress's padded root, and without it (as the
top drives the pin) the ingress registers came 21 ps after the channel's.

Fix
---

* The tree stage builds and matches trees with the constraints read without
  driving cells, and reads them again with drivers before repair.
* The ingress gets buffers behind its clock port until its mean register
  arrival is as near the channel's as whole buffers allow.
* Each partition's view set now carries its own mean register arrival at
  SS and FF. After the tree, the top adds buffers in front of each partition
  clock pin until pin arrival plus that figure meets the mean arrival of the
  top's own registers.
* ``cfg_clk`` gets buffers behind its port until its mean register arrival
  meets that of ``clk``.

.. list-table:: Mean register arrival without the port driver (ps)
   :header-rows: 1

   * - Block
     - SS before
     - SS after
     - FF after
   * - ``sch_channel``
     - 180.6
     - 179.8
     - 107.0
   * - ``sch_ingress``
     - 201.8
     - 177.1
     - 104.5

.. list-table:: Top after routing, registers of each partition at SS (ps)
   :header-rows: 1

   * - Instance
     - Clock pin
     - Registers
     - Against the top's registers (350.4)
   * - ``u_channel0``
     - 168.7
     - 348.5
     - −1.9
   * - ``u_channel1``
     - 168.8
     - 348.6
     - −1.8
   * - ``u_channel2``
     - 184.7
     - 364.5
     - +14.1
   * - ``u_channel3``
     - 165.7
     - 345.5
     - −4.9
   * - ``u_ingress``
     - 183.2
     - 360.3
     - +9.9

At the tree stage ``cfg_clk`` took ten buffers and reached 337.9 ps against
335.6 ps on ``clk``. The hold buffers at the top's tree stage fell from 1,065
to 120. The global-route stage still adds 614, most of them on the
``perf_clear`` broadcast from the register block to the performance counters,
a ``cfg_clk`` to ``clk`` path that carries 38 ps of hold uncertainty.

Open points
-----------

The partition adjustment steps by one ``BUFx12`` (14 to 20 ps), which leaves
``u_channel2`` and the ingress 10 to 14 ps late after routing. A smaller
delay cell for the last step would halve that. The balance is judged on
placement estimates at SS and only measured after routing.
