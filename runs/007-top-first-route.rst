Run 007: first top route
========================

With the SRAM clocks fixed the top reached detailed routing, which left three markers after five rounds.

::

  violation type: Metal Spacing
    srcs: inst:u_line_store/g_macro\[1\].u_sram/u_macro inst:u_line_store/g_macro\[2\].u_sram/u_macro
    bbox = (51.7580, 11.9040) - (51.7860, 178.5040) on Layer M4
  violation type: Metal Spacing
    srcs: inst:u_tile0 inst:u_weight_store/u_sram/u_macro
    bbox = (149.5600, 11.9040) - (149.5800, 95.6040) on Layer M4

The floorplan put the backs of neighbouring SRAM pairs, and the west stack against the weight store, within one
site of each other (0.020 to 0.028 um). Both abstracts cover the whole block with M4 obstructions, which count as
wide metal and need 0.072 um. The floorplan now keeps blocks that stand back to back 0.072 um apart, rounded up
to the site. The line store and the west stack moved east by up to 0.162 um, and the spine became as much
narrower. Run 008 routed with no markers.

Global routing ended with 3,192 tracks of overflow, 0.6% of the die above its tracks, at the mouths of the two
north channels and at the west side of the spine (run 009 has the map). Detailed routing took those without a
marker.
