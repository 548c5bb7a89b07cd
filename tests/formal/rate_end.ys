prep -top rate_end
flatten
formalff -declockgate
techmap t:$shiftx t:$bmux t:$demux
memory_map
opt -fast
select -assert-none t:$dlatch
setundef -zero

# every register becomes an input for its value and an output for its next value
dffunmap
autoname
expose -evert-dff
opt_clean
select -assert-none t:$*ff* t:$*latch* t:$mem* t:$anyinit

# two copies of one netlist, so that the registers match by name
rename rate_end original
copy original idle_free
delete -port original/idle_free idle_free/idle_free

# expose also makes every named wire an output, and the two that carry the free value are not compared
delete -port original/end_taken original/rate.rec_end idle_free/end_taken idle_free/rate.rec_end
cd original
connect -set idle_free 1'b0
cd idle_free
connect -set idle_free 1'b1
cd

miter -equiv -flatten -make_outputs original idle_free miter
hierarchy -top miter
opt -fast
sat -verify -prove trigger 0 miter
