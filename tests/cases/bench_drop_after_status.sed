# ---------------------------------------------------------------------------
# bench_drop_after_status.sed   Capture drops scheduled after the STATUS read
# ---------------------------------------------------------------------------

# The testbench run corr_align must fail on this case at 0.6781 ns: the drops
# planned for a capture are scheduled only after both register reads, when
# cycle u0 + 256 has already passed, so the bench's schedule check stops it.
/^      schedule_planned_drops(cap);$/d
/CORR_BUSY low after the command", cap\.channel));$/a\
      schedule_planned_drops(cap);
