# SMALL ARRAYS AND CASE TABLES
# Unpacked arrays become flops here, one word for each element, before synthesis can merge
# their read ports into wide words. A merged word (u_ring.counter[0] holding four counters)
# no longer pairs with the RTL's registers in the equivalence checks.
# The Slang front end turns some case statements into ROMs, and these become logic first. Left
# as ROMs, a table read from a register's output takes that register's input into its read port
# and comes out as a new, unnamed register after the table (the message decoder's PRB-count table
# became u_sorter.u_decoder._2434_ in run 53), which pairs with nothing in the RTL.
yosys proc
opt_clean
memory_map -rom-only
memory -nowiden
