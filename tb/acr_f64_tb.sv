// Self-checking top-level testbench of damodar_acr_f64 (64 flows)

`timescale 1ns/1ps

`define ACR_TB_TOP acr_f64_tb
`define ACR_TB_DUT damodar_acr_f64
`include "acr_tb_body.svh"
