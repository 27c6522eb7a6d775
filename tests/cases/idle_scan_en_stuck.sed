# ---------------------------------------------------------------------------
# idle_scan_en_stuck.sed   Top test enable taken as scan_en held high
# ---------------------------------------------------------------------------

# The sign-off mutant that holds scan_en at 1 in the top's test enable
# (scan_en || scan_mode) changes no port. The top's own clock gates then pass
# the clock in the idle window, and the idle monitor of each must fail the
# run.
/^    assign top_test_enable = scan_en || scan_mode;$/s/scan_en ||/1'b1 ||/
