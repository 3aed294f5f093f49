# gate	island	cell	pins
t12	1	sg13g2_nor2_1	A=q1 B=q2 Y=t12
t12n	1	sg13g2_inv_2	A=t12 Y=t12n
pos8	1	sg13g2_xnor2_1	A=q8n B=tie0 Y=pos8
inv11	1	sg13g2_xnor2_1	A=q11 B=tie0 Y=inv11
nwith8	1	sg13g2_nand2_1	A=pos8 B=some7 Y=nwith8
over	1	sg13g2_a21oi_1	A1=none910 A2=nwith8 B1=inv11 Y=over
over_s	1	sg13g2_buf_4	A=over X=over_s
t12b	2	sg13g2_xnor2_1	A=t12n B=tie0 Y=t12b
t34	2	sg13g2_nor2_1	A=q3 B=q4 Y=t34
any14	2	sg13g2_nand2_1	A=t12b B=t34 Y=any14
both56	2	sg13g2_mux2_1	A0=tie0 A1=q5 S=q6 X=both56
not7	2	sg13g2_a21oi_1	A1=both56 A2=any14 B1=q7 Y=not7
some7	2	sg13g2_inv_2	A=not7 Y=some7
over_e	2	sg13g2_buf_4	A=over_s X=over_e
held8n	3	sg13g2_nor2_1	A=pos8 B=over_s Y=held8n
inv3	3	sg13g2_xnor2_1	A=q3 B=tie0 Y=inv3
held3	3	sg13g2_a21oi_1	A1=inv3 A2=tie1 B1=over_s Y=held3
held5	3	sg13g2_mux2_1	A0=q5 A1=tie1 S=over_s X=held5
none910	4	sg13g2_nor2_1	A=q9 B=q10 Y=none910
inv2	4	sg13g2_inv_2	A=q2 Y=inv2
held2	4	sg13g2_a21oi_1	A1=inv2 A2=tie1 B1=over_e Y=held2
inv4	5	sg13g2_xnor2_1	A=q4 B=tie0 Y=inv4
held4	5	sg13g2_nor2_1	A=inv4 B=over_e Y=held4
inv7	5	sg13g2_inv_2	A=q7 Y=inv7
held7	5	sg13g2_a21oi_1	A1=inv7 A2=tie1 B1=over_e Y=held7
held6	7	sg13g2_mux2_1	A0=q6 A1=tie1 S=over_s X=held6
inv1	7	sg13g2_inv_2	A=q1 Y=inv1
held1	7	sg13g2_nor2_1	A=inv1 B=over_s Y=held1
inv9	7	sg13g2_xnor2_1	A=q9 B=tie0 Y=inv9
held9	7	sg13g2_a21oi_1	A1=inv9 A2=tie1 B1=over_s Y=held9
inv10	8	sg13g2_xnor2_1	A=q10 B=tie0 Y=inv10
held10	8	sg13g2_a21oi_1	A1=inv10 A2=tie1 B1=over_s Y=held10
held0	9	sg13g2_mux2_1	A0=q0 A1=tie1 S=over_e X=held0
