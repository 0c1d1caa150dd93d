# Spares that release 1.3's change leaves out
# The router reached these pins only against a held clock wire (spare_38_aoi21, at the clock leaf of
# u_addressing.sample_clk) or with a short between two touched nets (spare_17_oai21, between its A1 and A2
# inputs), so the change takes the next nearest spare of each function. flow/eco_route.py finds such
# spares itself and the ECO stage then applies the change again; listing them here saves those passes.
spare_38_aoi21
spare_17_oai21
