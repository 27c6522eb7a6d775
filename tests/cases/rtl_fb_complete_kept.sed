# ---------------------------------------------------------------------------
# rtl_fb_complete_kept.sed   Feedback completion flag kept over a new capture
# ---------------------------------------------------------------------------

# The testbench run corr_align must fail on this case: fb_complete is no
# longer cleared when a capture command is accepted, so after the first
# capture the cross passes start as soon as the Gram passes end. At Dc =
# 2,800 and at Dc = 4,095 the correlation then ends before the schedule
# allows, and the cross passes read feedback words before the capture writes
# them, so cross terms are wrong.
/^        end else if (capture_go) begin$/,/^ *end$/s/^\( *\)fb_complete <= 1'b0;$/\1;/
