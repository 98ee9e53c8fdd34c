localparam ROTATE_LENGTH = 292;
