frame_sync.patch
unit_test.patch
bench_landing.patch
