// Column macro address of word w of position p (specification, Posterior map)
function automatic [5:0] column_address;
    input [3:0] position;
    input [2:0] word;
    begin
        if (position[3]) begin
            column_address = 6'd40 + 6'd6 * {3'd0, position[2:0]} + {3'd0, word};
        end else begin
            column_address = 6'd5 * {3'd0, position[2:0]} + {3'd0, word};
        end
    end
endfunction
