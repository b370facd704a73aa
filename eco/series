frame_sync.patch
unit_test.patch
bench_landing.patch
cases.patch
bench.patch
design.patch
