# port	role	register	bits a carrier
skip_select_q	q	scoreboard.skip_select_q[{i}]	-
touched_q	q	scoreboard.touched_q[{i}]	-
open_moved_q	q	scoreboard.open_moved_q[{i}]	-
clear_pending_q	q	scoreboard.clear_pending_q[{i}]	-
open_valid_q	q	scoreboard.open_valid_q	-
open_carrier_q	q	scoreboard.open_carrier_q[{i}]	-
skip_index_q	q	scoreboard.skip_index_q[{i}]	-
ahead_valid_q	q	scoreboard.g_carrier[{i}].u_carrier.ahead_valid_q	-
ahead_q	q	scoreboard.g_carrier[{c}].u_carrier.ahead_q[{b}]	16
head_next_old	d	scoreboard.g_carrier[{c}].u_carrier.head_q[{b}]	16
ahead_valid_next_old	d	scoreboard.g_carrier[{i}].u_carrier.ahead_valid_q	-
ahead_chosen	point	-	-
head_next	d	scoreboard.g_carrier[{c}].u_carrier.head_q[{b}]	16
ahead_valid_next	d	scoreboard.g_carrier[{i}].u_carrier.ahead_valid_q	-
