* Kiskadee-PSB synchronizer first stage, one data edge against one clock edge
* ============================================================================
* sync_flop.sp    Metastability deck of the synchronizer flop
* ============================================================================

* ----------------------------------------------------------------------------
* Kit files and the point
* ----------------------------------------------------------------------------

* MTBF_MODELS names the kit's model card of the corner. MTBF_CELL is the
* cell's subcircuit as sweep.py reads it from the kit's netlist at run time,
* with the transistors renamed for the compiled model and a wrapper
* sync_cell with the scan pins. MTBF_POINT sets the corner's temperature and
* supply, the edges, the clock's high time, the load and the data offset.
.include $MTBF_MODELS
.include $MTBF_CELL
.include $MTBF_POINT

* The slews are from 10 to 90 percent, as in the Liberty views, so the
* linear ramps last slew / 0.8
.param ramp   = 'slew / 0.8'
.param tfirst = 20p
.param tclk   = 200p
.param tstop  = 'tclk + tspan'
.param dold   = 'vdd * (1 - rise)'
.param dnew   = 'vdd * rise'

.option method=gear

* ----------------------------------------------------------------------------
* Supplies and stimulus
* ----------------------------------------------------------------------------

vdd vdd 0 {vdd}
vss vss 0 0
vse se  0 0
vsi si  0 0

* The first edge loads the old value, the edge at tclk is the one under test,
* and the clock falls again after thigh
vclk clk 0 pwl(0 0  tfirst 0  'tfirst + ramp' {vdd}  'tclk / 2' {vdd}  'tclk / 2 + ramp' 0
+               'tclk - ramp / 2' 0  'tclk + ramp / 2' {vdd}
+               'tclk + thigh - ramp / 2' {vdd}  'tclk + thigh + ramp / 2' 0)

* Offset counts from the data edge's midpoint to the clock edge's midpoint
vd d 0 pwl(0 {dold}  'tclk - offset - ramp / 2' {dold}  'tclk - offset + ramp / 2' {dnew})

* ----------------------------------------------------------------------------
* Flop and load
* ----------------------------------------------------------------------------

xflop vss vdd clk se d si qn sync_cell
cload qn 0 {load}

* ----------------------------------------------------------------------------
* Run and measures
* ----------------------------------------------------------------------------

.save v(clk) v(d) v(qn)
.tran {tstep} {tstop}

* Clock to output at half supply, and where the output last leaves the band
* between a quarter and three quarters of the supply, on either side
.meas tran tcq   trig v(clk) val='vdd / 2' td='tclk - ramp' rise=1
+                targ v(qn)  val='vdd / 2' td='tclk - ramp' cross=1
.meas tran band_low  when v(qn)='0.25 * vdd' td='tclk - ramp' cross=last
.meas tran band_high when v(qn)='0.75 * vdd' td='tclk - ramp' cross=last
.meas tran qend  find v(qn) at='tstop - 1p'

.end
