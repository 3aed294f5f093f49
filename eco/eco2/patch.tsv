# gate	island	cell	pins
none910	1	sg13g2_nor2_1	A=q9 B=q10 Y=none910
any810	1	sg13g2_nand2_1	A=q8n B=none910 Y=any810
nover	1	sg13g2_a21oi_1	A1=q11 A2=any810 B1=tie0 Y=nover
over	1	sg13g2_inv_2	A=nover Y=over
over_s	1	sg13g2_buf_4	A=over X=over_s
inv1	1	sg13g2_xnor2_1	A=q1 B=tie0 Y=inv1
inv4	1	sg13g2_xnor2_1	A=q4 B=tie0 Y=inv4
over_e	2	sg13g2_buf_4	A=over_s X=over_e
held2	2	sg13g2_mux2_1	A0=q2 A1=tie1 S=over_e X=held2
inv9	2	sg13g2_xnor2_1	A=q9 B=tie0 Y=inv9
held9	2	sg13g2_nor2_1	A=inv9 B=over_e Y=held9
nover54	2	sg13g2_inv_2	A=over_e Y=nover54
inv7	2	sg13g2_xnor2_1	A=q7 B=tie0 Y=inv7
held7	2	sg13g2_a21oi_1	A1=inv7 A2=nover54 B1=tie0 Y=held7
held8n	3	sg13g2_mux2_1	A0=q8n A1=tie1 S=over_s X=held8n
inv10	3	sg13g2_xnor2_1	A=q10 B=tie0 Y=inv10
held10	3	sg13g2_nor2_1	A=inv10 B=over_s Y=held10
held1	3	sg13g2_a21oi_1	A1=inv1 A2=nover B1=tie0 Y=held1
held4	3	sg13g2_nand2_1	A=inv4 B=nover Y=held4
inv5	4	sg13g2_inv_2	A=q5 Y=inv5
nover28	4	sg13g2_xnor2_1	A=over_s B=tie0 Y=nover28
held5	4	sg13g2_nand2_1	A=inv5 B=nover28 Y=held5
held3	7	sg13g2_mux2_1	A0=q3 A1=tie1 S=over_s X=held3
inv6	7	sg13g2_inv_2	A=q6 Y=inv6
nover9	7	sg13g2_xnor2_1	A=over_s B=tie0 Y=nover9
held6	7	sg13g2_nand2_1	A=inv6 B=nover9 Y=held6
held0	9	sg13g2_mux2_1	A0=q0 A1=tie1 S=over_s X=held0
