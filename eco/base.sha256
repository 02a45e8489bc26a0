65a27339a2c7110653394a25ed3902844dff69bc0e4f4d1b932386aff2869226  build/wte/pnr/6_final.def
