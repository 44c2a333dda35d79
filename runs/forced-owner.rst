Forced-refresh owner priority
=============================

The Scheduling rules (Refresh) say that the owner of a forced bank issues its
remaining bursts ahead of every other column command. The mask that gives it
that priority was registered from the forced state, so it arrived one cycle
after the bank became forced, and in that cycle another burst could win. A
scratch monitor counted the picks that went to another bank while a forced
owner had a ready burst:

.. list-table::
   :header-rows: 1

   * - RTL
     - Such picks over 11 runs and 20 seeds
   * - before
     - 208 (stream_workload 114, fairness 66, random_mix 17, ordering 10,
       cfg_reset 1)
   * - after
     - 0

The refresh sequencer now predicts the forced state one cycle ahead from its
own registers (the owed count at the limit, or one below it at the end of an
interval). The prediction can be set for a bank that a REFpb picked in the
same cycle leaves unforced, which costs at most one idle column cycle, but it
is never clear for a bank that is forced. The column picker's mask is built
from registered bits only, so the pick loop is no deeper; its endpoints gained
21 ps in synthesis, and the channel grew from 22,229 to 22,404 cells. The
streaming figure is unchanged (28.19 before and 28.21 after, mean of 20
seeds).

The same sweep found that the testbench judged two REFpb of one bank group by
T_RRDS when T_RRDS was set above T_RRDL (the registers run, seeds 11, 16 and
20). The DRAM checker now applies T_RRDS only between different groups.
