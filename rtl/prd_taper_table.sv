// Hann taper for subcarriers 0 to 69, round(1023 sin^2(pi (k + 1) / 140)); the upper half mirrors it
module prd_taper_table (
  input  logic [6:0] index,
  output logic [9:0] weight
);

  always_comb begin
    case (index)
      7'd0: weight = 10'd1;
      7'd1: weight = 10'd2;
      7'd2: weight = 10'd5;
      7'd3: weight = 10'd8;
      7'd4: weight = 10'd13;
      7'd5: weight = 10'd18;
      7'd6: weight = 10'd25;
      7'd7: weight = 10'd33;
      7'd8: weight = 10'd41;
      7'd9: weight = 10'd51;
      7'd10: weight = 10'd61;
      7'd11: weight = 10'd72;
      7'd12: weight = 10'd85;
      7'd13: weight = 10'd98;
      7'd14: weight = 10'd112;
      7'd15: weight = 10'd126;
      7'd16: weight = 10'd142;
      7'd17: weight = 10'd158;
      7'd18: weight = 10'd175;
      7'd19: weight = 10'd193;
      7'd20: weight = 10'd211;
      7'd21: weight = 10'd230;
      7'd22: weight = 10'd249;
      7'd23: weight = 10'd269;
      7'd24: weight = 10'd290;
      7'd25: weight = 10'd310;
      7'd26: weight = 10'd332;
      7'd27: weight = 10'd353;
      7'd28: weight = 10'd375;
      7'd29: weight = 10'd398;
      7'd30: weight = 10'd420;
      7'd31: weight = 10'd443;
      7'd32: weight = 10'd466;
      7'd33: weight = 10'd489;
      7'd34: weight = 10'd512;
      7'd35: weight = 10'd534;
      7'd36: weight = 10'd557;
      7'd37: weight = 10'd580;
      7'd38: weight = 10'd603;
      7'd39: weight = 10'd625;
      7'd40: weight = 10'd648;
      7'd41: weight = 10'd670;
      7'd42: weight = 10'd691;
      7'd43: weight = 10'd713;
      7'd44: weight = 10'd733;
      7'd45: weight = 10'd754;
      7'd46: weight = 10'd774;
      7'd47: weight = 10'd793;
      7'd48: weight = 10'd812;
      7'd49: weight = 10'd830;
      7'd50: weight = 10'd848;
      7'd51: weight = 10'd865;
      7'd52: weight = 10'd881;
      7'd53: weight = 10'd897;
      7'd54: weight = 10'd911;
      7'd55: weight = 10'd925;
      7'd56: weight = 10'd938;
      7'd57: weight = 10'd951;
      7'd58: weight = 10'd962;
      7'd59: weight = 10'd972;
      7'd60: weight = 10'd982;
      7'd61: weight = 10'd990;
      7'd62: weight = 10'd998;
      7'd63: weight = 10'd1005;
      7'd64: weight = 10'd1010;
      7'd65: weight = 10'd1015;
      7'd66: weight = 10'd1018;
      7'd67: weight = 10'd1021;
      7'd68: weight = 10'd1022;
      7'd69: weight = 10'd1023;
      default: weight = 10'd0;
    endcase
  end

endmodule
