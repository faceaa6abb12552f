// Self-checking top-level testbench of damodar_acr (48 flows)

`timescale 1ns/1ps

`define ACR_TB_TOP acr_tb
`define ACR_TB_DUT damodar_acr
`include "acr_tb_body.svh"
