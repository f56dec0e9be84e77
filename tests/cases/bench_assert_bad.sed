# tct_stats.sv with room for one lost event taken as room for a whole check, so the lost queue overflows
s/lost_room  <= lost_count_next <= COUNT_BITS'(LOST_DEPTH - WAYS);/lost_room  <= lost_count_next <= COUNT_BITS'(LOST_DEPTH - 1);/
