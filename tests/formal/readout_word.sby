[options]
mode prove
depth 40

[engines]
smtbmc yices

[script]
read_slang fdeq_pkg.sv fdeq_lane_readout.sv readout_word_check.sv --top fdeq_lane_readout
prep -top fdeq_lane_readout

[files]
../../rtl/common/fdeq_pkg.sv
RTL_FILE
readout_word_check.sv
