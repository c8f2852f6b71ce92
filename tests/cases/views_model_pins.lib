library (bergamot_sdhc_func_full_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  type ("cfg_irq") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("phy0_rx_sym0") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("bergamot_sdhc") {
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin ("spare_in") {
      direction : input;
      capacitance : 1.0;
    }
    bus ("cfg_irq") {
      bus_type : cfg_irq;
      direction : output;
      pin ("cfg_irq[1]") {
        direction : input;
        capacitance : 1.0;
      }
      pin ("cfg_irq[0]") {
        direction : output;
      }
    }
    bus ("phy0_rx_sym0") {
      bus_type : phy0_rx_sym0;
      direction : input;
      capacitance : 1.0;
    }
  }
}
