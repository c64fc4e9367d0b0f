read_rtlil miter.il
prep -top reset_flush_miter
async2sync
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -fast
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset -map miter.aim -ywmap miter.ywa miter.aig
