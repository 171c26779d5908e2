s/^module evcat_sync2 /module evcat_sync2_mutant /
/^ *stage2 <= {WIDTH{1'b0}};$/d
/^ *stage2 <= stage1;$/d
/^ *assign q = stage2;$/i\
    always @(posedge clk) begin\
        stage2 <= stage1;\
    end\

