library (fakeram_case) {
    time_unit : "1ns";
    cell (fakeram_case) {
        area : 10.0;
        pin (clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
        }
    }
}
