package tl_pkg;

  localparam int BUFFER_LINES = 128;

  // receive templates: command slots then data slots
  function automatic logic [2:0] rx_c_slots(input logic [3:0] template_id);
    case (template_id)
      4'd2, 4'd6, 4'd11, 4'd12: rx_c_slots = 3'd1;
      4'd3, 4'd7, 4'd13, 4'd14: rx_c_slots = 3'd2;
      4'd4, 4'd8: rx_c_slots = 3'd3;
      4'd5, 4'd9, 4'd15: rx_c_slots = 3'd4;
      default: rx_c_slots = 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] rx_d_slots(input logic [3:0] template_id);
    case (template_id)
      4'd1: rx_d_slots = 3'd7;
      4'd2: rx_d_slots = 3'd6;
      4'd3: rx_d_slots = 3'd5;
      4'd4: rx_d_slots = 3'd4;
      4'd5: rx_d_slots = 3'd3;
      4'd10, 4'd11, 4'd13: rx_d_slots = 3'd1;
      4'd12, 4'd14, 4'd15: rx_d_slots = 3'd2;
      default: rx_d_slots = 3'd0;
    endcase
  endfunction

  // transmit templates: response slots then stream slots
  function automatic logic [2:0] tx_r_slots(input logic [3:0] template_id);
    if (template_id >= 4'd8 && template_id <= 4'd14)
      tx_r_slots = 3'(template_id - 4'd7);
    else if (template_id == 4'd15)
      tx_r_slots = 3'd1;
    else
      tx_r_slots = 3'd0;
  endfunction

  function automatic logic [2:0] tx_s_slots(input logic [3:0] template_id);
    if (template_id <= 4'd7)
      tx_s_slots = 3'(template_id);
    else if (template_id <= 4'd14)
      tx_s_slots = 3'(4'd14 - template_id);
    else
      tx_s_slots = 3'd0;
  endfunction

endpackage
