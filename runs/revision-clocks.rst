Clock periods of the 880 MHz revision
=====================================

The revision's configurations (``signoff/<level>_880.toml``) include the
locked limits of their level, whose ``[[timing.clock]]`` entries hold ``clk``
to 1.17647 ns and ``cfg_clk`` to 2.35294 ns. The revision's own clock entries
came after them and never bound, because for each key the first entry that
matches binds. A revision constraint file left at the frozen design's period
would therefore have passed sign-off's timing checks.

The revision now holds its clocks by goals on the periods that sign-off's
slack check reports from the constraints as read: ``period_ns`` and
``period_clk_ns`` at most 1.13636 ns on every level, and ``period_cfg_clk_ns``
at most 2.27273 ns on the top, whose design description lists both clocks.
The unbound clock entries were removed.

Bad input
---------

``tests/cases/revision_clock/func_880_at_850.sdc`` reads the frozen design's
functional constraints without the revision's period. A copy of
``signoff/sch_channel_880.toml`` whose functional mode names that file was
run on the revision's routed channel (``--only slack,goals``, output in
``build/signoff_cases/revision_clock/run``). The slack check passed, since the
locked limit allows the 850 MHz period, and the goals failed::

    PASS  slack        36 of 36 items passed, 89 s
    FAIL  goals        0 of 3 items passed, 0 s
            fail period_ns: 1.1765 (at most 1.1364)
            fail period_clk_ns: 1.1765 (at most 1.1364)

The same checks on the committed configuration (``--only
placement,slack,goals``, output in ``build/signoff_cases/revision_clock_good``)
passed::

    PASS  goals        3 of 3 items passed, 0 s
    figures: die_area_um2=7192.5 core_area_um2=6824.8 cell_area_um2=3723.4 period_ns=1.1364 setup_slack_ns=0.014338 hold_slack_ns=0.016362

.. list-table::
   :header-rows: 1

   * - configuration
     - functional constraints
     - period_ns
     - slack
     - goals
   * - bad input
     - frozen design's period
     - 1.1765
     - pass
     - fail
   * - sch_channel_880
     - ``func_880.sdc``
     - 1.1364
     - pass
     - pass

The copy of the configuration is made by hand for this run and is not kept::

    sed 's|constraints/sch_channel/func_880.sdc|tests/cases/revision_clock/func_880_at_850.sdc|' \
      signoff/sch_channel_880.toml > build/signoff_cases/revision_clock/sch_channel_880.toml

Only the channel was run with the bad input. The ingress and the top carry the
same goals, and the top's ``period_cfg_clk_ns`` goal is judged in its full
runs.
