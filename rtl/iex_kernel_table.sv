// Interpolation weights x 256 for phases 0 to 47
module iex_kernel_table (
  input  logic [5:0]        phase,
  output logic signed [9:0] weight [4]
);

  always_comb begin
    case (phase)
      // Lagrange, rows 0 to 1
      6'd0: weight = '{256, 0, 0, 0};
      6'd1: weight = '{227, 46, -22, 5};
      6'd2: weight = '{201, 86, -40, 9};
      6'd3: weight = '{177, 122, -55, 12};
      6'd4: weight = '{154, 154, -66, 14};
      6'd5: weight = '{133, 182, -74, 15};
      6'd6: weight = '{114, 205, -79, 16};
      6'd7: weight = '{96, 225, -81, 16};
      6'd8: weight = '{80, 240, -80, 16};
      6'd9: weight = '{65, 253, -77, 15};
      6'd10: weight = '{52, 261, -71, 14};
      6'd11: weight = '{40, 268, -64, 12};
      6'd12: weight = '{30, 270, -54, 10};
      6'd13: weight = '{21, 270, -43, 8};
      6'd14: weight = '{13, 268, -30, 5};
      6'd15: weight = '{6, 262, -15, 3};
      // Catmull-Rom, rows 1 to 2
      6'd16: weight = '{0, 256, 0, 0};
      6'd17: weight = '{-7, 253, 10, 0};
      6'd18: weight = '{-12, 247, 23, -2};
      6'd19: weight = '{-16, 237, 39, -4};
      6'd20: weight = '{-18, 222, 58, -6};
      6'd21: weight = '{-19, 206, 78, -9};
      6'd22: weight = '{-19, 186, 100, -11};
      6'd23: weight = '{-18, 166, 122, -14};
      6'd24: weight = '{-16, 144, 144, -16};
      6'd25: weight = '{-14, 122, 166, -18};
      6'd26: weight = '{-11, 100, 186, -19};
      6'd27: weight = '{-9, 78, 206, -19};
      6'd28: weight = '{-6, 58, 222, -18};
      6'd29: weight = '{-4, 39, 237, -16};
      6'd30: weight = '{-2, 23, 247, -12};
      6'd31: weight = '{0, 10, 253, -7};
      // Lagrange, rows 2 to 3
      6'd32: weight = '{0, 0, 256, 0};
      6'd33: weight = '{3, -15, 262, 6};
      6'd34: weight = '{5, -30, 268, 13};
      6'd35: weight = '{8, -43, 270, 21};
      6'd36: weight = '{10, -54, 270, 30};
      6'd37: weight = '{12, -64, 268, 40};
      6'd38: weight = '{14, -71, 261, 52};
      6'd39: weight = '{15, -77, 253, 65};
      6'd40: weight = '{16, -80, 240, 80};
      6'd41: weight = '{16, -81, 225, 96};
      6'd42: weight = '{16, -79, 205, 114};
      6'd43: weight = '{15, -74, 182, 133};
      6'd44: weight = '{14, -66, 154, 154};
      6'd45: weight = '{12, -55, 122, 177};
      6'd46: weight = '{9, -40, 86, 201};
      6'd47: weight = '{5, -22, 46, 227};
      default: weight = '{0, 0, 0, 0};
    endcase
  end

endmodule
