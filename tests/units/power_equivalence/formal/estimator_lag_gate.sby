[tasks]
lags_8
lags_16
broken

[options]
mode prove

[engines]
abc pdr

[script]
plugin -i slang
lags_8: read_slang -G LAGS=8 maloja_pkg.sv frequency_estimator.sv frequency_estimator_lag.sv frequency_estimator_vectoring.sv clock_gate.sv estimator_lag_gate.sv --top estimator_lag_gate
lags_16: read_slang -G LAGS=16 maloja_pkg.sv frequency_estimator.sv frequency_estimator_lag.sv frequency_estimator_vectoring.sv clock_gate.sv estimator_lag_gate.sv --top estimator_lag_gate
broken: read_slang -G LAGS=8 maloja_pkg.sv frequency_estimator_broken.sv frequency_estimator_lag.sv frequency_estimator_vectoring.sv clock_gate.sv estimator_lag_gate.sv --top estimator_lag_gate
prep -top estimator_lag_gate

[files]
../../../../rtl/maloja_pkg.sv
../../../../rtl/frequency_estimator.sv
../../../../rtl/frequency_estimator_lag.sv
../../../../rtl/frequency_estimator_vectoring.sv
clock_gate.sv
estimator_lag_gate.sv
broken: frequency_estimator_broken.sv ../../../../build/units/power_equivalence/broken/frequency_estimator_products.sv
