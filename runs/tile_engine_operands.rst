Tile: operand registers in the Kalman engine
============================================

The tile missed its placement target by 35 ps (-72.1 ps against -37 ps, run tile_fast_hold at
4489ae2), and every one of the 1,038 failing ends lay in ``u_kalman``. Three things added up. Each
multiplier's operand multiplexer was decoded from a two-bit phase register that fanned out to about
120 selects, which cost 200 to 350 ps before the first partial product. The cycle after a multiply
then added up to six terms (each product as low and high halves, plus constants). And because the
worst paths missed by far, synthesis relaxed the whole clock and built every adder for area.

Each multiplier is now a multiply-add unit with operand registers of its own, loaded one cycle
ahead with the next phase's operands: ``a`` as it is, ``b`` as Booth digits (the layer constants'
digits are formed when the configuration is loaded) and the step's constant term, which joins the
product's sum. No phase decode or operand select is left in a product's cycle, and each step after
a multiply adds at most two products. The innovation scale is split over two offsets, ``R_aa`` and
``R_ab`` are computed a cycle earlier, and the residual scales are decoded with the configuration.
Results are bit-exact with the model, latency is still 21 to 24 cycles, a refit can still start every
4 cycles, and the refit path stays within its 37 cycles.

========================== ======================== ========================
tile at 6 cells            before (4489ae2)         after (6caec2f)
========================== ======================== ========================
synthesis estimate         missed by 155 ps         met, 1 ps to spare
cells, registers           49,928, 8,607            50,761, 9,466
cell area                  6,851 um2                7,081 um2
placed WNS, TNS            -72.1 ps, -30,856 ps     +4.3 ps, 0
failing ends at placement  1,038                    0
routed setup, hold, DRC    +5.3, +11.9 ps, 0        +10.9, +11.9 ps, 0
========================== ======================== ========================

The worst placed paths are now the slope multiplies of the residuals and the correction sums, all
met (+4.3 to +8.9 ps). The engine's unit bench matched 3,450 of 3,450 refits, a new unit bench of
the multiply-add unit checks 40,000 operand sets in each of its five forms against exact products
(and fails on one changed product), and both levels' sign-off bench groups passed on this RTL.

Placement figures of the tile move by about 20 ps either way when synthesis redraws after any text
change in the RTL. Two other variants of the same structure placed at -27 and -37 ps, and in some
of them paths in the chain cells (``kept``, ``out_residuals``) and the refit queue's request mask
missed by up to 54 ps at placement. The placement repair stage closes those, but they are the first
to look at if the RTL changes again.
