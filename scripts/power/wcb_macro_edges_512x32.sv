bind RM_IHPSG13_2P_512x32_c2_bm_bist wcb_macro_edges #(.ADDRESS_BITS(9)) u_macro_edges (.*);
