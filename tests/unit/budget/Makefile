# Budget stage unit test

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/budget
IVERILOG := iverilog -g2005 -Wall -Wno-timescale
STAGE    := $(ROOT)/rtl/track/source_budget.v

.PHONY: all lint test planted clean

all: lint test planted

lint:
	@echo "== lint rtl/track/source_budget.v"
	verilator --lint-only -Wall --top-module source_budget $(STAGE)

test:
	@echo "== budget stage against hand-worked decisions"
	@mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_source_budget.vvp tb_source_budget.v $(STAGE)
	cd $(BUILD) && vvp -n tb_source_budget.vvp | tee test.log
	@grep -q '^PASS' $(BUILD)/test.log

# Plant one fault per rule in a copy of the stage; the test must fail on each
PLANT := $(BUILD)/planted

define expect_failure
	@if cmp -s $(STAGE) $(PLANT)/$(1).v; then echo "planted: the $(1) fault did not apply"; exit 1; fi
	$(IVERILOG) -o $(PLANT)/$(1).vvp tb_source_budget.v $(PLANT)/$(1).v
	cd $(PLANT) && vvp -n $(1).vvp > $(1).log || true
	@if grep -q '^PASS' $(PLANT)/$(1).log; then echo "planted: the test passed the $(1) fault"; exit 1; \
	elif grep -q '^FAIL: tb_source_budget' $(PLANT)/$(1).log; then grep -m 2 '^FAIL' $(PLANT)/$(1).log; \
		echo "planted: the test caught the $(1) fault"; \
	else echo "planted: the test of the $(1) fault did not finish"; exit 1; fi
endef

planted:
	@echo "== budget stage with planted faults, the test must fail on each"
	@mkdir -p $(PLANT)
	sed -e 's/wire        take         = |level\[13:8\];/wire        take         = |level[13:7];/' \
	  $(STAGE) > $(PLANT)/half_token.v
	$(call expect_failure,half_token)
	sed -e 's/wire        origin_set = accept \&\& !request_old \&\& !origin_valid;/wire        origin_set = accept \&\& !origin_valid;/' \
	  $(STAGE) > $(PLANT)/origin_from_old.v
	$(call expect_failure,origin_from_old)
	sed -e 's/= {origin\[15:0\], 1.b0} \* shift_lower;/= 34'"'"'d0;/' -e 's/= origin\[31:15\] \* shift_upper;/= 34'"'"'d0;/' \
	  $(STAGE) > $(PLANT)/raw_ticks.v
	$(call expect_failure,raw_ticks)
	sed -e 's/wire \[31:0\] gray_wide  = {now_gray, ^now_gray, 3.d0};/wire [31:0] gray_wide  = {now_gray, 4'"'"'d0};/' \
	  $(STAGE) > $(PLANT)/gray_decode.v
	$(call expect_failure,gray_decode)
	sed -e 's/= {origin\[15:0\], 1.b0} \* shift_lower;/= {origin[15:4], origin[3:0] \& {4{shift_fragment}}, 1'"'"'b0} * shift_lower;/' \
	  $(STAGE) > $(PLANT)/now_without_origin_low_bits.v
	$(call expect_failure,now_without_origin_low_bits)
	sed -e 's/      write_pending <= pass_stale || pass_old;/      write_pending <= pass_old;/' \
	  $(STAGE) > $(PLANT)/stale_kept.v
	$(call expect_failure,stale_kept)
	sed -e 's/      generation            <= generation + 5.d1;/      generation            <= {3'"'"'d0, generation[1:0] + 2'"'"'d1};/' \
	  $(STAGE) > $(PLANT)/generation_four.v
	$(call expect_failure,generation_four)
	sed -e 's/wire        flip       = clear_pending \&\& !working \&\& !a_hold \&\&/wire        flip       = clear_pending \&\&/' \
	  $(STAGE) > $(PLANT)/flip_in_flight.v
	$(call expect_failure,flip_in_flight)
	sed -e 's/if ((flip || enable != enable_seen) \&\& !working)/if (enable != enable_seen \&\& !working)/' \
	  $(STAGE) > $(PLANT)/keep_hash_on_flip.v
	$(call expect_failure,keep_hash_on_flip)
	sed -e 's/if ((flip || enable != enable_seen) \&\& !working)/if (flip \&\& !working)/' \
	  $(STAGE) > $(PLANT)/keep_hash_on_enable.v
	$(call expect_failure,keep_hash_on_enable)
	sed -e 's/wire        pass_old   = now_valid \&\& pass_age\[10\] \&\& !(\&pass_age\[9:6\]);/wire        pass_old   = now_valid \&\& pass_age[10];/' \
	  $(STAGE) > $(PLANT)/negative_age_old.v
	$(call expect_failure,negative_age_old)
	sed -e 's/wire        pass_go    = !slot \&\& !host_go \&\& !initializing;/wire        pass_go    = !slot \&\& !host_go \&\& !initializing \&\& enable;/' \
	  $(STAGE) > $(PLANT)/pass_when_enabled.v
	$(call expect_failure,pass_when_enabled)
	sed -e 's/        count_word <= pass_word\[30:25\];/        count_word <= pass_word[30:25] + 6'"'"'d1;/' \
	  $(STAGE) > $(PLANT)/count_read.v
	$(call expect_failure,count_read)
	sed -e 's/  wire \[5:0\]  refused_next = refused + {5.d0, !take \&\& !(\&refused)};/  wire [5:0]  refused_next = refused + {5'"'"'d0, !take};/' \
	  $(STAGE) > $(PLANT)/count_wraps.v
	$(call expect_failure,count_wraps)
	sed -e 's/wire        meets_a    = (check_hold || a_hold) \&\& a_address == check_visit;/wire        meets_a    = 1'"'"'b0;/' \
	  $(STAGE) > $(PLANT)/pass_over_update.v
	$(call expect_failure,pass_over_update)
	sed -e 's/    pick_valid     <= shift_valid \&\& !walk_start;/    pick_valid     <= shift_valid;/' \
	  $(STAGE) > $(PLANT)/stale_tick.v
	$(call expect_failure,stale_tick)
	sed -e 's/          low_pending <= last_refused\[31:0\];/          low_capture <= last_refused[31:0];/' \
	  $(STAGE) > $(PLANT)/low_word_on_fetch.v
	$(call expect_failure,low_word_on_fetch)
	@echo "planted: the test caught every planted fault"

clean:
	rm -rf $(BUILD)
