Flat timing across the levels
=============================

Sign-off times the top against the partitions' timing views, so paths inside
a partition and the partitions' registers against the top's clock tree are
judged only at each level alone. ``make -f timing.mk flat-timing`` links the
final netlist of every level as sign-off wrote it, reads each level's
extracted SPEF (the four channels and the ingress by ``-path``), and times
the top's constraints in OpenSTA, one session for each mode and corner. Port
budgets then count from the mean clock arrival of every register in the
chip. The SRAMs get the 10% derate of a typical-only view, as in the
partitions' own constraints.

Results
-------

Setup is at SS and hold at FF. Every region passed in both modes, with no
failing endpoint.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Region
     - Functional setup
     - Functional hold
     - Shift setup
     - Shift hold
   * - top
     - 102.9
     - 5.1
     - 460.4
     - 17.7
   * - ``u_channel0`` to ``u_channel3``
     - 78.6
     - 13.0
     - 4,605.9
     - 14.4
   * - ``u_ingress``
     - 76.4
     - 13.8
     - 4,497.1
     - 15.2

The shift figures of the channels are the worst of the four copies, which
differ only in their port paths.

The worst functional hold path runs from ``scan_in[20]`` to
``u_perf.accepted[6]``, 5.1 ps flat against 11.0 ps for the top's worst hold
path in its own sign-off run. The input's budget counts from the mean
arrival of all registers, which the partitions' registers move, so scan and
other port paths of the top read a few ps worse flat. Inside the partitions,
hold was within 1 ps of each partition's own run (13.0 against 12.5 ps for
the channel, 13.8 against 13.8 for the ingress).

Caveats
-------

* The partitions' netlists and SPEF were those of their last whole runs,
  while the top had been laid out once more against partition views built
  from the next channel RTL. Port names were the same, so the run links, but
  the flat figures mix the two builds and must be repeated once every level
  has run whole on the same RTL.
* The top's constraints derate the partitions' timing views, which a flat
  netlist does not have, so those two lines match nothing here and warn.
* Each session took about six minutes at two threads, most of it reading
  Liberty and SPEF.
