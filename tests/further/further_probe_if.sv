`timescale 1ns / 1ps

// core-domain and rx-domain resets of both ports, the core reset in each rx domain, and the lanes'
// token grants at the window
interface further_probe_if;

  logic port_a_rst_n;
  logic port_b_rst_n;
  logic rxa_rst_rx_n;
  logic rxb_rst_rx_n;
  logic rxa_core_rst_n;
  logic rxb_core_rst_n;
  logic token_a;
  logic token_b;

endinterface
