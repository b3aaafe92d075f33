flow/selftest/crossing_pair.v
rtl/common/xfifo.v
rtl/common/sync_bit.v
rtl/common/gray_counter.v
rtl/common/gray_count_sync.v
rtl/common/reset_sync.v
