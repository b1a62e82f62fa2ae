# radix-4 divider, mapped ahead of the generic synthesis
# The abc pass inside synth runs dc2, which rewrites the remainder update's parallel-prefix subtracts into
# ripple chains of about 30 gates. The divider's logic is therefore mapped here, with Brent-Kung carries and the
# flow's own abc script, so that the later passes find only Liberty cells and flops in it.
set dividers {sd_divider$*}
set divider_logic [list sd_divider\$*/* sd_divider\$*/t:\$*dff* %d]
select -assert-any $dividers

yosys proc $dividers
opt_expr $dividers
opt_clean $dividers
opt -nodffe -nosdff $dividers
wreduce $dividers
peepopt $dividers
alumacc $dividers
opt $dividers
opt -fast -full $dividers

# flops stay as they are, so that the flow names and maps them as everywhere else
techmap {*}$divider_logic
opt -fast $dividers
abc {*}$::abc_args $dividers
opt_clean $dividers
