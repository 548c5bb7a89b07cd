# lane_end proves its own assertions with every input free, so here they are assumed
chformal -assert2assume t:$check a:src=*/lane_end.sv:* %i
prep -top lane_record
flatten
techmap t:$shiftx t:$bmux t:$demux
opt -fast
setundef -anyseq
memory_nordff
async2sync
chformal -assume -early
formalff -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -map model.aim model.aig
