# ==============================================================================
# ldpc_pool-eco1.toml : sign-off configuration of functional ECO 1 (release 1.1)
# ==============================================================================

# A variant of the top: the same limits, modes, macros and crossings as
# release 1.0, on the patched RTL (u_lane0 with two stages; specification,
# section 10) and on the ECO's layout, which starts from release 1.0's final
# top database. The patched copy and its netlist are built by
# 'make eco1-synth', the layout by 'make eco1-final'.

include = ["signoff/ldpc_pool.limits.toml", "signoff/ldpc_pool.shared.toml"]
design  = "designs/ldpc_pool-eco1.json"
patience = 4

[files]
synth = "build/ldpc_pool_eco1/synth.v"
odb   = "build/ldpc_pool_eco1/final.odb"
gds   = "build/ldpc_pool_eco1/final.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.0
# ------------------------------------------------------------------------------

# Ports, pins, their order, the outline and every start cell's place are
# kept. The exceptions are the cells that the rounds remove: the middle lane
# stage's registers, its two word clock gates with the clock cells below them
# and their feeds, the tie cells and fanout buffers that only they loaded,
# and dec_clk's port buffer, which a new one beside its tap replaces. The
# rounds' hold buffers are new cells, and no start cell moves.
[frozen]
start  = "build/ldpc_pool/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
# Written by eco/frozen_except.py from the rounds' lists of removed cells
# (233)
except = [
    # middle-stage registers (150)
    "u_lane0.backward_credit[2]$_DFF_PN0_",
    "u_lane0.backward_req[2]$_DFF_PN0_",
    "u_lane0.backward_valid[2]$_DFF_PN0_",
    "u_lane0.backward_word[150]$_DFFE_PP_",
    "u_lane0.backward_word[151]$_DFFE_PP_",
    "u_lane0.backward_word[152]$_DFFE_PP_",
    "u_lane0.backward_word[153]$_DFFE_PP_",
    "u_lane0.backward_word[154]$_DFFE_PP_",
    "u_lane0.backward_word[155]$_DFFE_PP_",
    "u_lane0.backward_word[156]$_DFFE_PP_",
    "u_lane0.backward_word[157]$_DFFE_PP_",
    "u_lane0.backward_word[158]$_DFFE_PP_",
    "u_lane0.backward_word[159]$_DFFE_PP_",
    "u_lane0.backward_word[160]$_DFFE_PP_",
    "u_lane0.backward_word[161]$_DFFE_PP_",
    "u_lane0.backward_word[162]$_DFFE_PP_",
    "u_lane0.backward_word[163]$_DFFE_PP_",
    "u_lane0.backward_word[164]$_DFFE_PP_",
    "u_lane0.backward_word[165]$_DFFE_PP_",
    "u_lane0.backward_word[166]$_DFFE_PP_",
    "u_lane0.backward_word[167]$_DFFE_PP_",
    "u_lane0.backward_word[168]$_DFFE_PP_",
    "u_lane0.backward_word[169]$_DFFE_PP_",
    "u_lane0.backward_word[170]$_DFFE_PP_",
    "u_lane0.backward_word[171]$_DFFE_PP_",
    "u_lane0.backward_word[172]$_DFFE_PP_",
    "u_lane0.backward_word[173]$_DFFE_PP_",
    "u_lane0.backward_word[174]$_DFFE_PP_",
    "u_lane0.backward_word[175]$_DFFE_PP_",
    "u_lane0.backward_word[176]$_DFFE_PP_",
    "u_lane0.backward_word[177]$_DFFE_PP_",
    "u_lane0.backward_word[178]$_DFFE_PP_",
    "u_lane0.backward_word[179]$_DFFE_PP_",
    "u_lane0.backward_word[180]$_DFFE_PP_",
    "u_lane0.backward_word[181]$_DFFE_PP_",
    "u_lane0.backward_word[182]$_DFFE_PP_",
    "u_lane0.backward_word[183]$_DFFE_PP_",
    "u_lane0.backward_word[184]$_DFFE_PP_",
    "u_lane0.backward_word[185]$_DFFE_PP_",
    "u_lane0.backward_word[186]$_DFFE_PP_",
    "u_lane0.backward_word[187]$_DFFE_PP_",
    "u_lane0.backward_word[188]$_DFFE_PP_",
    "u_lane0.backward_word[189]$_DFFE_PP_",
    "u_lane0.backward_word[190]$_DFFE_PP_",
    "u_lane0.backward_word[191]$_DFFE_PP_",
    "u_lane0.backward_word[192]$_DFFE_PP_",
    "u_lane0.backward_word[193]$_DFFE_PP_",
    "u_lane0.backward_word[194]$_DFFE_PP_",
    "u_lane0.backward_word[195]$_DFFE_PP_",
    "u_lane0.backward_word[196]$_DFFE_PP_",
    "u_lane0.backward_word[197]$_DFFE_PP_",
    "u_lane0.backward_word[198]$_DFFE_PP_",
    "u_lane0.backward_word[199]$_DFFE_PP_",
    "u_lane0.backward_word[200]$_DFFE_PP_",
    "u_lane0.backward_word[201]$_DFFE_PP_",
    "u_lane0.backward_word[202]$_DFFE_PP_",
    "u_lane0.backward_word[203]$_DFFE_PP_",
    "u_lane0.backward_word[204]$_DFFE_PP_",
    "u_lane0.backward_word[205]$_DFFE_PP_",
    "u_lane0.backward_word[206]$_DFFE_PP_",
    "u_lane0.backward_word[207]$_DFFE_PP_",
    "u_lane0.backward_word[208]$_DFFE_PP_",
    "u_lane0.backward_word[209]$_DFFE_PP_",
    "u_lane0.backward_word[210]$_DFFE_PP_",
    "u_lane0.backward_word[211]$_DFFE_PP_",
    "u_lane0.backward_word[212]$_DFFE_PP_",
    "u_lane0.backward_word[213]$_DFFE_PP_",
    "u_lane0.backward_word[214]$_DFFE_PP_",
    "u_lane0.backward_word[215]$_DFFE_PP_",
    "u_lane0.backward_word[216]$_DFFE_PP_",
    "u_lane0.backward_word[217]$_DFFE_PP_",
    "u_lane0.backward_word[218]$_DFFE_PP_",
    "u_lane0.backward_word[219]$_DFFE_PP_",
    "u_lane0.backward_word[220]$_DFFE_PP_",
    "u_lane0.backward_word[221]$_DFFE_PP_",
    "u_lane0.backward_word[222]$_DFFE_PP_",
    "u_lane0.backward_word[223]$_DFFE_PP_",
    "u_lane0.backward_word[224]$_DFFE_PP_",
    "u_lane0.forward_grant[2]$_DFF_PN0_",
    "u_lane0.forward_valid[2]$_DFF_PN0_",
    "u_lane0.forward_word[140]$_DFFE_PP_",
    "u_lane0.forward_word[141]$_DFFE_PP_",
    "u_lane0.forward_word[142]$_DFFE_PP_",
    "u_lane0.forward_word[143]$_DFFE_PP_",
    "u_lane0.forward_word[144]$_DFFE_PP_",
    "u_lane0.forward_word[145]$_DFFE_PP_",
    "u_lane0.forward_word[146]$_DFFE_PP_",
    "u_lane0.forward_word[147]$_DFFE_PP_",
    "u_lane0.forward_word[148]$_DFFE_PP_",
    "u_lane0.forward_word[149]$_DFFE_PP_",
    "u_lane0.forward_word[150]$_DFFE_PP_",
    "u_lane0.forward_word[151]$_DFFE_PP_",
    "u_lane0.forward_word[152]$_DFFE_PP_",
    "u_lane0.forward_word[153]$_DFFE_PP_",
    "u_lane0.forward_word[154]$_DFFE_PP_",
    "u_lane0.forward_word[155]$_DFFE_PP_",
    "u_lane0.forward_word[156]$_DFFE_PP_",
    "u_lane0.forward_word[157]$_DFFE_PP_",
    "u_lane0.forward_word[158]$_DFFE_PP_",
    "u_lane0.forward_word[159]$_DFFE_PP_",
    "u_lane0.forward_word[160]$_DFFE_PP_",
    "u_lane0.forward_word[161]$_DFFE_PP_",
    "u_lane0.forward_word[162]$_DFFE_PP_",
    "u_lane0.forward_word[163]$_DFFE_PP_",
    "u_lane0.forward_word[164]$_DFFE_PP_",
    "u_lane0.forward_word[165]$_DFFE_PP_",
    "u_lane0.forward_word[166]$_DFFE_PP_",
    "u_lane0.forward_word[167]$_DFFE_PP_",
    "u_lane0.forward_word[168]$_DFFE_PP_",
    "u_lane0.forward_word[169]$_DFFE_PP_",
    "u_lane0.forward_word[170]$_DFFE_PP_",
    "u_lane0.forward_word[171]$_DFFE_PP_",
    "u_lane0.forward_word[172]$_DFFE_PP_",
    "u_lane0.forward_word[173]$_DFFE_PP_",
    "u_lane0.forward_word[174]$_DFFE_PP_",
    "u_lane0.forward_word[175]$_DFFE_PP_",
    "u_lane0.forward_word[176]$_DFFE_PP_",
    "u_lane0.forward_word[177]$_DFFE_PP_",
    "u_lane0.forward_word[178]$_DFFE_PP_",
    "u_lane0.forward_word[179]$_DFFE_PP_",
    "u_lane0.forward_word[180]$_DFFE_PP_",
    "u_lane0.forward_word[181]$_DFFE_PP_",
    "u_lane0.forward_word[182]$_DFFE_PP_",
    "u_lane0.forward_word[183]$_DFFE_PP_",
    "u_lane0.forward_word[184]$_DFFE_PP_",
    "u_lane0.forward_word[185]$_DFFE_PP_",
    "u_lane0.forward_word[186]$_DFFE_PP_",
    "u_lane0.forward_word[187]$_DFFE_PP_",
    "u_lane0.forward_word[188]$_DFFE_PP_",
    "u_lane0.forward_word[189]$_DFFE_PP_",
    "u_lane0.forward_word[190]$_DFFE_PP_",
    "u_lane0.forward_word[191]$_DFFE_PP_",
    "u_lane0.forward_word[192]$_DFFE_PP_",
    "u_lane0.forward_word[193]$_DFFE_PP_",
    "u_lane0.forward_word[194]$_DFFE_PP_",
    "u_lane0.forward_word[195]$_DFFE_PP_",
    "u_lane0.forward_word[196]$_DFFE_PP_",
    "u_lane0.forward_word[197]$_DFFE_PP_",
    "u_lane0.forward_word[198]$_DFFE_PP_",
    "u_lane0.forward_word[199]$_DFFE_PP_",
    "u_lane0.forward_word[200]$_DFFE_PP_",
    "u_lane0.forward_word[201]$_DFFE_PP_",
    "u_lane0.forward_word[202]$_DFFE_PP_",
    "u_lane0.forward_word[203]$_DFFE_PP_",
    "u_lane0.forward_word[204]$_DFFE_PP_",
    "u_lane0.forward_word[205]$_DFFE_PP_",
    "u_lane0.forward_word[206]$_DFFE_PP_",
    "u_lane0.forward_word[207]$_DFFE_PP_",
    "u_lane0.forward_word[208]$_DFFE_PP_",
    "u_lane0.forward_word[209]$_DFFE_PP_",
    # clock cells below the removed gates (53)
    "clkbuf_0_u_lane0._001_",
    "clkbuf_0_u_lane0._004_",
    "clkbuf_4_0__f_u_lane0._001_",
    "clkbuf_4_0__f_u_lane0._004_",
    "clkbuf_4_10__f_u_lane0._001_",
    "clkbuf_4_10__f_u_lane0._004_",
    "clkbuf_4_11__f_u_lane0._001_",
    "clkbuf_4_11__f_u_lane0._004_",
    "clkbuf_4_12__f_u_lane0._001_",
    "clkbuf_4_12__f_u_lane0._004_",
    "clkbuf_4_13__f_u_lane0._001_",
    "clkbuf_4_13__f_u_lane0._004_",
    "clkbuf_4_14__f_u_lane0._001_",
    "clkbuf_4_14__f_u_lane0._004_",
    "clkbuf_4_15__f_u_lane0._001_",
    "clkbuf_4_15__f_u_lane0._004_",
    "clkbuf_4_1__f_u_lane0._001_",
    "clkbuf_4_1__f_u_lane0._004_",
    "clkbuf_4_2__f_u_lane0._001_",
    "clkbuf_4_2__f_u_lane0._004_",
    "clkbuf_4_3__f_u_lane0._001_",
    "clkbuf_4_3__f_u_lane0._004_",
    "clkbuf_4_4__f_u_lane0._001_",
    "clkbuf_4_4__f_u_lane0._004_",
    "clkbuf_4_5__f_u_lane0._001_",
    "clkbuf_4_5__f_u_lane0._004_",
    "clkbuf_4_6__f_u_lane0._001_",
    "clkbuf_4_6__f_u_lane0._004_",
    "clkbuf_4_7__f_u_lane0._001_",
    "clkbuf_4_7__f_u_lane0._004_",
    "clkbuf_4_8__f_u_lane0._001_",
    "clkbuf_4_8__f_u_lane0._004_",
    "clkbuf_4_9__f_u_lane0._001_",
    "clkbuf_4_9__f_u_lane0._004_",
    "clkbuf_split_clkbuf_0_u_lane0._001__0",
    "clkbuf_split_clkbuf_0_u_lane0._001__1",
    "clkbuf_split_clkbuf_0_u_lane0._004__0",
    "clkbuf_split_clkbuf_0_u_lane0._004__1",
    "clkload316",
    "clkload317",
    "clkload318",
    "clkload319",
    "clkload320",
    "clkload337",
    "clkload338",
    "clkload339",
    "clkload340",
    "clkload341",
    "clkload342",
    "clkload343",
    "clkload344",
    "clkload345",
    "clkload346",
    # middle-stage word clock gates (2)
    "u_lane0._009_",
    "u_lane0._012_",
    # feeds of the removed gates (5)
    "clkgate_feed_11_0",
    "clkgate_feed_11_1",
    "clkgate_feed_11_2",
    "clkgate_feed_31_0",
    "clkgate_feed_31_1",
    # tie cells and fanout buffers left with no load (22)
    "u_lane0._014__split104",
    "u_lane0._014__split112",
    "u_lane0._014__split120",
    "u_lane0._014__split128",
    "u_lane0._014__split136",
    "u_lane0._014__split296",
    "u_lane0._014__split304",
    "u_lane0._014__split312",
    "u_lane0._014__split320",
    "u_lane0._014__split328",
    "u_lane0._014__split336",
    "u_lane0._014__split344",
    "u_lane0._014__split352",
    "u_lane0._014__split80",
    "u_lane0._014__split88",
    "u_lane0._014__split96",
    "u_lane0.fanout3533",
    "u_lane0.fanout3534",
    "u_lane0.fanout3538",
    "u_lane0.fanout4327",
    "u_lane0.fanout4328",
    "u_lane0.fanout4330",
    # dec_clk's port buffer, replaced beside its tap (1)
    "output17489",
]
reason = "ECO 1 removes u_lane0's middle stage and the cells that served it alone, and moves dec_clk's port buffer beside its tap (specification, section 10.3)"
