bind RM_IHPSG13_2P_256x32_c2_bm_bist wcb_macro_edges #(.ADDRESS_BITS(8)) u_macro_edges (.*);
