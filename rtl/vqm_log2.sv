// Log2 converter

module vqm_log2 #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [16:0]      log2_value
);

  localparam int SHIFT_BITS = $clog2(WIDTH);
  localparam int PADDED = 1 << SHIFT_BITS;

  // round(2048 * log2(1 + i / 256)), entry 255 first
  localparam logic [256*11-1:0] FRACTION_LOG = {
    11'd2042, 11'd2036, 11'd2031, 11'd2025, 11'd2019, 11'd2013, 11'd2007, 11'd2001,
    11'd1996, 11'd1990, 11'd1984, 11'd1978, 11'd1972, 11'd1966, 11'd1960, 11'd1954,
    11'd1948, 11'd1942, 11'd1936, 11'd1930, 11'd1924, 11'd1918, 11'd1912, 11'd1906,
    11'd1900, 11'd1894, 11'd1888, 11'd1882, 11'd1876, 11'd1870, 11'd1863, 11'd1857,
    11'd1851, 11'd1845, 11'd1839, 11'd1833, 11'd1826, 11'd1820, 11'd1814, 11'd1808,
    11'd1801, 11'd1795, 11'd1789, 11'd1783, 11'd1776, 11'd1770, 11'd1764, 11'd1757,
    11'd1751, 11'd1744, 11'd1738, 11'd1732, 11'd1725, 11'd1719, 11'd1712, 11'd1706,
    11'd1699, 11'd1693, 11'd1686, 11'd1680, 11'd1673, 11'd1667, 11'd1660, 11'd1653,
    11'd1647, 11'd1640, 11'd1634, 11'd1627, 11'd1620, 11'd1614, 11'd1607, 11'd1600,
    11'd1594, 11'd1587, 11'd1580, 11'd1573, 11'd1566, 11'd1560, 11'd1553, 11'd1546,
    11'd1539, 11'd1532, 11'd1525, 11'd1519, 11'd1512, 11'd1505, 11'd1498, 11'd1491,
    11'd1484, 11'd1477, 11'd1470, 11'd1463, 11'd1456, 11'd1449, 11'd1442, 11'd1435,
    11'd1427, 11'd1420, 11'd1413, 11'd1406, 11'd1399, 11'd1392, 11'd1384, 11'd1377,
    11'd1370, 11'd1363, 11'd1355, 11'd1348, 11'd1341, 11'd1333, 11'd1326, 11'd1319,
    11'd1311, 11'd1304, 11'd1296, 11'd1289, 11'd1281, 11'd1274, 11'd1266, 11'd1259,
    11'd1251, 11'd1244, 11'd1236, 11'd1229, 11'd1221, 11'd1213, 11'd1206, 11'd1198,
    11'd1190, 11'd1183, 11'd1175, 11'd1167, 11'd1159, 11'd1151, 11'd1144, 11'd1136,
    11'd1128, 11'd1120, 11'd1112, 11'd1104, 11'd1096, 11'd1088, 11'd1080, 11'd1072,
    11'd1064, 11'd1056, 11'd1048, 11'd1040, 11'd1032, 11'd1024, 11'd1016, 11'd1007,
    11'd999, 11'd991, 11'd983, 11'd974, 11'd966, 11'd958, 11'd949, 11'd941,
    11'd933, 11'd924, 11'd916, 11'd907, 11'd899, 11'd890, 11'd882, 11'd873,
    11'd864, 11'd856, 11'd847, 11'd838, 11'd830, 11'd821, 11'd812, 11'd803,
    11'd795, 11'd786, 11'd777, 11'd768, 11'd759, 11'd750, 11'd741, 11'd732,
    11'd723, 11'd714, 11'd705, 11'd696, 11'd687, 11'd678, 11'd669, 11'd659,
    11'd650, 11'd641, 11'd631, 11'd622, 11'd613, 11'd603, 11'd594, 11'd585,
    11'd575, 11'd566, 11'd556, 11'd546, 11'd537, 11'd527, 11'd517, 11'd508,
    11'd498, 11'd488, 11'd478, 11'd469, 11'd459, 11'd449, 11'd439, 11'd429,
    11'd419, 11'd409, 11'd399, 11'd389, 11'd379, 11'd368, 11'd358, 11'd348,
    11'd338, 11'd327, 11'd317, 11'd307, 11'd296, 11'd286, 11'd275, 11'd265,
    11'd254, 11'd244, 11'd233, 11'd222, 11'd212, 11'd201, 11'd190, 11'd179,
    11'd168, 11'd157, 11'd146, 11'd135, 11'd124, 11'd113, 11'd102, 11'd91,
    11'd80, 11'd68, 11'd57, 11'd46, 11'd34, 11'd23, 11'd12, 11'd0
  };

  logic [PADDED-1:0]     normalized;
  logic [SHIFT_BITS-1:0] leading_zeros;
  logic [SHIFT_BITS-1:0] exponent;
  logic [7:0]            fraction;
  logic [SHIFT_BITS-1:0] exponent_q;
  logic [7:0]            fraction_q;

  // Normalize so that the leading one is the top bit, taking zero as one
  always_comb begin
    normalized = PADDED'(value);
    normalized[0] = value[0] | ~(|value);
    for (int k = 0; k < SHIFT_BITS; k++) begin
      leading_zeros[SHIFT_BITS-1-k] = (normalized >> (PADDED - (PADDED >> (k + 1)))) == '0;
      if (leading_zeros[SHIFT_BITS-1-k]) begin
        normalized = normalized << (PADDED >> (k + 1));
      end
    end
  end

  assign exponent = SHIFT_BITS'(PADDED - 1) - leading_zeros;
  assign fraction = normalized[PADDED-2 -: 8];

  // Register exponent and fraction
  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    fraction_q <= fraction;
  end

  // Look up the fraction and append it to the exponent
  always_ff @(posedge clk) begin
    log2_value <= 17'({exponent_q, FRACTION_LOG[fraction_q*11 +: 11]});
  end

endmodule
