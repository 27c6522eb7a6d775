# ---------------------------------------------------------------------------
# mb_bist_start_late.sed   Channel BIST start one cycle late
# ---------------------------------------------------------------------------

# The derivative's bank_bist test must fail on this case: the start passes
# one more register, so the March and its busy flag come a cycle late.
s/^    logic status_clear;$/&\n    logic bist_request;/
s/^\(            bist_start             <= 1'b0;\)$/\1\n            bist_request           <= 1'b0;/
s/^            bist_start <= bist_write && !capture_busy && !bist_running;$/            bist_request <= bist_write \&\& !capture_busy \&\& !bist_running;\n            bist_start   <= bist_request;/
