# Registers whose readers the layout edit moves onto a net of the patched design
# The frozen way pick reads the two registered digest flags of each way only through
# their AND, and the patch replaces that AND by the candidate select, so the frozen pick
# and its valid clears stay and take the patched net.
u_table\.g_way\[(\d+)\]\.decide_digest_equal\[[01]\]  u_table.digest_equal[\1]
