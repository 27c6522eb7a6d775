# ---------------------------------------------------------------------------
# mb_bench.mk   Bad inputs of the multi-band derivative's bench
# ---------------------------------------------------------------------------

# Each case edits one file of a copy of the derivative's RTL with a script
# from tests/cases, runs one test of the derivative's bench on it and passes
# only when that test fails with the expected text in an error line.
#   make MB_CASE=tests/cases/mb_row_bit7.sed bench-case-mb
# bench-cases-mb runs every case, and the four bank tests on grade 1's ECO 2
# RTL, where each must fail too.

MB_BENCH_SRC   = $(MB_ROOT)/src
MB_GRADE1_SRC                         = build/eco2/src
MB_CASE_ROOT   = $(SIM_DIR)/mb_case
MB_BENCH_FILES = $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v $(MB_BENCH_SRC)/model/dpd_model_pkg.sv \
                 $(MB_BENCH_SRC)/tb/dpd_tb.sv

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

MB_CASES = mb_row_bit7 mb_row_bit6 mb_row_upper mb_id_grade1 mb_bist_rows mb_bist_start_late \
           mb_capture_march_short

MB_CASE_FILE_mb_row_bit7              = dpd_channel_regs.sv
MB_CASE_TEST_mb_row_bit7              = bank_rows
MB_CASE_EXPECT_mb_row_bit7            = mismatching output cycles

MB_CASE_FILE_mb_row_bit6              = dpd_channel_regs.sv
MB_CASE_TEST_mb_row_bit6              = part_id
MB_CASE_EXPECT_mb_row_bit6            = mismatching output cycles

MB_CASE_FILE_mb_row_upper             = dpd_channel_regs.sv
MB_CASE_TEST_mb_row_upper             = row_upper
MB_CASE_EXPECT_mb_row_upper           = mismatching output cycles

MB_CASE_FILE_mb_id_grade1             = dpd_top_regs.sv
MB_CASE_TEST_mb_id_grade1             = part_id
MB_CASE_EXPECT_mb_id_grade1           = ID of the multi-band derivative

MB_CASE_FILE_mb_bist_rows             = dpd_coef_bank.sv
MB_CASE_TEST_mb_bist_rows             = bank_bist
MB_CASE_EXPECT_mb_bist_rows           = mismatching output cycles

MB_CASE_FILE_mb_bist_start_late       = dpd_channel_regs.sv
MB_CASE_TEST_mb_bist_start_late       = bank_bist
MB_CASE_EXPECT_mb_bist_start_late     = mismatching output cycles

MB_CASE_FILE_mb_capture_march_short   = dpd_capture.sv
MB_CASE_TEST_mb_capture_march_short   = bank_bist
MB_CASE_EXPECT_mb_capture_march_short = STATUS after a capture command

# On grade 1, rows 64 to 255 fold onto rows 0 to 63 and ID reads 0x4450_4401
MB_GRADE1_TESTS          = bank_rows row_upper part_id bank_bist
MB_GRADE1_EXPECT         = mismatching output cycles
MB_GRADE1_EXPECT_part_id = ID of the multi-band derivative

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# $(call mb_bench_fails,file list,folder,test,expected text) passes when the
# test fails with the expected text in an error line.
mb_bench_fails = if $(call sim_run,$(1),dpd_tb,1,$(2)/$(3).log,BENCH PASS,+test=$(3)); then \
                   echo "BENCH CASE FAIL: $(3) passed in $(2)"; exit 1; \
                 fi; \
                 grep -m 5 "^ERROR .*$(4)" $(2)/$(3).log || exit 1; \
                 grep -q '^BENCH FAIL$$' $(2)/$(3).log || exit 1

MB_CASE      ?=
MB_CASE_NAME  = $(basename $(notdir $(MB_CASE)))
MB_CASE_DIR   = $(MB_CASE_ROOT)/$(MB_CASE_NAME)
MB_CASE_FILE  = $(MB_CASE_FILE_$(MB_CASE_NAME))

.PHONY: bench-case-mb bench-cases-mb bench-grade1-mb
bench-case-mb:
	@test -n "$(MB_CASE_FILE)" || { echo "error: give MB_CASE=tests/cases/NAME.sed, NAME one of $(MB_CASES)"; exit 1; }
	$(MAKE) --no-print-directory mb-source
	rm -rf $(MB_CASE_DIR)
	mkdir -p $(MB_CASE_DIR)/rtl
	cp $(MB_BENCH_SRC)/rtl/*.sv $(MB_CASE_DIR)/rtl/
	$(call edit_netlist,$(MB_BENCH_SRC)/rtl/$(MB_CASE_FILE),$(MB_CASE),$(MB_CASE_DIR)/rtl/$(MB_CASE_FILE))
	$(call file_list,$(MB_CASE_DIR)/files.f,$(MB_CASE_DIR)/rtl/*.sv $(MB_BENCH_FILES))
	$(call mb_bench_fails,$(MB_CASE_DIR)/files.f,$(MB_CASE_DIR),$(MB_CASE_TEST_$(MB_CASE_NAME)),$(MB_CASE_EXPECT_$(MB_CASE_NAME)))
	@echo "BENCH CASE PASS: $(MB_CASE_TEST_$(MB_CASE_NAME)) failed on $(MB_CASE)"

bench-grade1-mb:
	$(MAKE) --no-print-directory mb-source
	$(MAKE) --no-print-directory GRADE=1 BUILD_ROOT=build eco2-source
	rm -rf $(MB_CASE_ROOT)/grade1
	$(call file_list,$(MB_CASE_ROOT)/grade1/files.f,$(MB_GRADE1_SRC)/rtl/*.sv $(MB_BENCH_FILES))
	for test in $(MB_GRADE1_TESTS); do \
	  expect="$(MB_GRADE1_EXPECT)"; \
	  if [ $$test = part_id ]; then expect="$(MB_GRADE1_EXPECT_part_id)"; fi; \
	  $(call mb_bench_fails,$(MB_CASE_ROOT)/grade1/files.f,$(MB_CASE_ROOT)/grade1,$$test,$$expect); \
	done
	@echo "BENCH CASE PASS: $(MB_GRADE1_TESTS) failed on grade 1's RTL"

bench-cases-mb:
	for case in $(MB_CASES); do \
	  $(MAKE) --no-print-directory MB_CASE=tests/cases/$$case.sed bench-case-mb || exit 1; \
	done
	$(MAKE) --no-print-directory bench-grade1-mb
