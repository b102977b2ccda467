# WORD REGISTERS
# Unpacked arrays and constant tables are mapped to flip-flops and logic here, ahead of synth. Left as
# memories, their words are joined into one wide register (pipe_shift[0][17]) and a table's address
# register is moved to its data (u_recip.seed), so the registers no longer match the RTL's by name in the
# rtl check. peepopt runs first because it turns an indexed constant into the $bmux that becomes a table.
yosys proc
opt_expr
wreduce
peepopt
memory_bmux2rom
memory_collect
memory_map
opt_clean

# STATE ENCODING
# State registers keep their RTL encoding and names. A one-hot recode gives phase[0] another meaning.
setattr -set fsm_encoding "\"none\"" w:*
